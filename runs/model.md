# Protocol models

rumur 2025.02.02, verifier built with `cc -O2 -mcx16 ... -lpthread`, two threads (four from the two-class runs on), deadlock detection off (the DPU credit repeat is always enabled, so deadlock is checked by the model's own properties). `make -C model model` runs every case below with a five-minute limit. The models are described in the protocol models specification.

## Result

| Case | Model | Expected | Result | States | Time |
|---|---|---|---|---|---|
| message_own_queues | message, each flow on its own queue | pass | no error | 2,459,914 | 194 s |
| message_shared_queue | message, both flows on queue 0, retry list 10 | pass | no error | 1,358,610 | 131 s |
| message_direct_in_replay | direct event allowed with a replay in flight | fail | flow order | 47,161 | 3 s |
| message_credit_as_delta | credit message added as a delta | fail | credit limit exceeded | 12,064 | 1 s |
| message_park_misses_down | park after the walk emits no engine-down event | fail | engine down not reported | 48 | 0 s |
| message_run_fixed | tail release queues no further run | fail | parked completion at expected without a release | 412 | 0 s |
| slice | slice pipeline as specified | pass | no error | 1,666,494 | 59 s |
| slice_history_two | bypass covers two unseen writes, not three | fail | tables differ from the reference | 213,477 | 3 s |
| slice_index_by_flow | index history matched by flow only | fail | tables differ from the reference | 52,051 | 1 s |
| slice_run_fixed | tail release queues no further run | fail | parked completion at expected without a release | 63,574 | 2 s |

The last full run of the target printed `9 passed, 0 failed`. The message_run_fixed case was added after it and was run alone with the same runner. The whole target takes about seven minutes.

State counts are the verifier's own. A broken variant stops at its first error, so its count is the part of the space searched before it, and with two threads racing to that error the count changes from run to run (151,420 and 47,161 for message_direct_in_replay).

## Cutting the message model down

The first message model had three completions on each flow, a free engine for every completion (64 start states), one lost frame, either engine going down, and credit messages that could be lost. It ran 30 minutes on two threads, reached 74 million states with 11 million still queued and 3.8 GB of memory, and was stopped. We then fixed the engine of each completion, gave the second flow two completions, took out the credit loss (under the repeat rule a lost message is the same as a later one), and allowed one fault. That run stopped at the five-minute limit with 4.1 million states. With the lost frame removed, only engine 1 failing and credit messages at most one count behind, the space closed at 2.46 million states in 191 s. The protocol models specification lists what was left out.

| Run | Change | States | Time | Outcome |
|---|---|---|---|---|
| 1 | first model | over 74 M | 30 min | stopped |
| 2 | engines fixed, flow 1 two completions, no credit loss, one fault | over 4.1 M | 290 s | time limit |
| 3 | no lost frame, engine 1 only, count at most one behind | 2,459,914 | 191 s | pass |

The shared queue run first failed on the model's own retry bound (`Assertion failed: retry store bound of the model`), because five data events and their error events share one list. The make target reported `8 passed, 1 failed` and exited nonzero. Six entries failed the same way, and ten pass.

## Counterexamples

Each counterexample is a scenario in tests/cases, and each scenario passes against the reference model (`refsim`).

**message_direct_in_replay** (model_message_replay.scn). Flow 0 has 2 parked and 1 late.

```
Rule "completion arrives", f: 0, s: 0 fired.     0 direct, one credit
Rule "completion arrives", f: 0, s: 2 fired.     2 parks
Rule "gap timeout", f: 0 fired.                  gap timeout for 1 direct, no credit left
Rule "completion arrives", f: 0, s: 1 fired.     late event to the retry list
Rule "event leaves", q: 0 fired.
Rule "event leaves", q: 0 fired.
Rule "dpu consumes", q: 0 fired.
Rule "dpu consumes", q: 0 fired.
Rule "credit message", behind: 0, q: 0 fired.
Rule "replay issued", q: 0 fired.                late event in flight, backlog now 0
Rule "release", f: 0 fired.                      2 goes direct
Rule "event leaves", q: 0 fired.
	Assertion failed: flow order
```

**message_credit_as_delta** (model_message_credit_count.scn). After 0 is consumed the DPU sends count 1, and then sends it again. The second copy frees a credit that was never returned, and the release of 2 puts a third event in flight against a limit of two (`invariant "credit limit exceeded" failed`).

**message_run_fixed** is the slice_run_fixed case at the message level and shares its scenario.

**message_park_misses_down** (model_message_park_down.scn). Flow 1 parks 1, engine 1 goes down and the walk queues a sweep for flow 1 only. Completion 1 of flow 0 was on engine 1 and is lost, and then 2 of flow 0 parks, so flow 0 starts waiting after the walk. With no event from the park, `invariant "engine down not reported" failed`.

**slice_history_two** (model_slice_waiting_word.scn). Both flows share the waiting map word.

```
cycle 0   S0 arrival flow 1 seq 1          early, parks, sets waiting[1]
cycle 3   S0 arrival flow 0 seq 0          in order
cycle 4   park writes the word, flow 0 reads it on the same edge
cycle 6   flow 0 at S3 applies only the write of cycle 5 (a bubble)
cycle 7   flow 0 writes the word back      ram.waiting[1]:false, reference.waiting[1]:true
	invariant "tables differ from the reference" failed
```

**slice_index_by_flow** (model_slice_index_set.scn). Flow 0 parks 1 in table 0 set 1 (cycle 0), flow 1 emits 0 (cycle 1) and parks 2 (cycle 2), whose table 0 set is also 1. The park of flow 1 ignores the history entry of flow 0, sees the set empty and takes it.

```
ram.index[0][1].seq:2   ram.index[0][1].flow:1   ram.index[0][1].addr:1
reference.index[1][0].seq:2   reference.index[1][0].flow:1   reference.index[1][0].addr:1
	invariant "tables differ from the reference" failed
```

The parked completion 1 of flow 0 is then in the store with no index way.

**slice_run_fixed** (model_slice_run_tail.scn). Flow 0 parks 1, then 0 emits and queues the run (0, 1, 1). 2 arrives while the release of 1 is in the pipeline and parks (bitmap bit 0). The release of 1 emits and advances to 2, but it is the tail of a run of fixed length and queues nothing, so `invariant "parked completion at expected without a release" failed`.

## Checks seen to fail

Every property that a broken variant trips is shown failing above. The make target was seen to fail on a case that did not pass (the shared queue run on the retry bound). A broken variant that passes counts as failed. We ran the runner on the good slice model as if it were the index variant, and on a constant that does not exist:

```
FAIL demo_bug_absent: expected "from the reference", got no error
FAIL demo_no_const: no constant NO_SUCH
0 passed, 2 failed
```

## Not checked

- The slice model has not been run with the implementation's stage split (writes at the end of S5, four-write history).
- Ownership and order through the event links, the slot FIFO and the DPU merge of slots are outside both models.
- The properties listed as left out in the protocol models specification.

## Slice model on the revised rules and the implementation's split

The slice model was rewritten for the revised slice rules (a run moves expected past itself, releases only free and probe, a probe hit at expected starts a run, one event FIFO entry with a count per operation) and for the implementation's stage split (reads at the end of S1, writes at the end of S5 from the registered write record, a four-deep history with three writes applied in S3 and one in S4, probe results matched by key). It now holds the release FIFO, the release sequencer, the skip FIFO, the event FIFO with counts, the release data FIFO, the output stage, the free list with its two-cycle return and a consumer that can stall. The window is 2 bits, the probe is s+3, numbers are modulo 16 and start at 14. The old slice variants went with the rules they tested. ``HISTORY=2`` became ``HISTORY=3`` under the new split, and ``RUN_FIXED_AT_EMIT`` has no meaning once releases queue no runs.

A first run with both flows at 5 and 2 completions, two stalls and one duplicate arrival stopped at the five-minute limit with 8.4 million states explored and 3.5 million queued. Duplicates and scans were moved into smaller cases.

| Case | Model | Expected | Result | States | Time |
|---|---|---|---|---|---|
| slice | both flows, 5 and 2 completions, two stalls | pass | no error | 1,609,707 | 75 s |
| slice_skip | flow 1 one completion, two scans | pass | no error | 985,753 | 58 s |
| slice_late | 4 and 1 completions, one extra arrival | pass | no error | 493,422 | 20 s |
| slice_small_fifo | flow 1 one completion, event FIFO 2 with 1 kept | pass | no error | 17,680 | 1 s |
| slice_history_three | history of three writes | fail | tables differ from the reference | 46,793 | 1 s |
| slice_index_by_flow | own sets forwarded from the same flow only | fail | tables differ from the reference | 63,373 | 2 s |
| slice_run_by_one | expected moved by one per release | fail | parked completion stranded at expected | 537,303 | 18 s |
| slice_probe_ignored | probe hit at expected ignored | fail | parked completion stranded at expected | 520,520 | 18 s |
| slice_probe_before_move | probe of expected+3 judged before the move | fail | parked number in the window without its probe | 12,593 | 0 s |
| slice_no_reserve | event FIFO 2, no entry kept for releases | fail | FIFO deadlock | 9,667 | 1 s |

The whole target (message and slice cases) printed `16 passed, 0 failed` and took about 16 minutes on the shared machine, most of it in the two message runs (212 s and 129 s) and in compiling each verifier. The excerpts below come from single-thread runs of the same cases, and a two-thread run can stop on another trace of the same error.

### Counterexamples

Each counterexample became a scenario in tests/cases at full size (window 32, probe s+33), and each scenario passes against the reference model (`refsim -q`). The lines below are the model's own, one per cycle, with the operation that S0 issues and the decision that S4 makes. Flows start at 14.

**slice_history_three** (model_slice_history_four.scn). 0#15 parks in set 1 of index table 0 at cycle 0, and 0#1 parks four operations later into the same set. 0#1 reads the set at the end of cycle 5, the edge on which the write of 0#15 lands, so only the fourth history entry holds that write.

```
cycle  0  S0 arrival 0#15                        park at one ahead, table 0 set 1
cycle  2  S0 arrival 0#14                        in order, run of 15
cycle  3  S0 arrival 0#2                         far park, table 0 set 0
cycle  4  S0 arrival 0#1                         far park, finds table 0 set 1 empty
cycle  5  write of 0#15 and read of 0#1 on the same edge
cycle  9  S0 release 0#15 S4 arrival 0#0: DATA run 1+2
ram.index[0][1][0].seq:1          reference.index[0][1][0].seq:15   reference.index[1][0][0].seq:1
	invariant "tables differ from the reference" failed
```

At full size one flow reaches the same set only with numbers 512 apart, so the scenario parks two flows into one set (2#5 and 4#4, set 6 of table 0) with five engines in one frame slot.

**slice_run_by_one** (model_slice_run_by_one.scn). 1 (far) and 15 park, and 14 emits with a run of 15. Under the old rule expected stops at 15, so 0 parks at one ahead (cycle 3, decided at cycle 7) while the release of 15 is queued. The release moves expected onto 0, and nothing will release it.

```
cycle  2  S0 arrival 0#14
cycle  6  S0 -            S4 arrival 0#14: DATA run 15+1
cycle  7  S0 -            S4 arrival 0#0: NONE          parked, bit 0
cycle  9  S0 release 0#15
cycle 13  S0 -            S4 release 0#15: NONE
cycle 14  the release writes expected 0 with 0 parked and nothing queued for it
	invariant "parked completion stranded at expected" failed
```

**slice_probe_ignored** (model_slice_probe_restart.scn). 1, 15 and 2 park, 14 emits with a run of 15 and sets the bit of 1 from its probe, and 0 emits with a run of 1, which moves expected to 2. The release of 15 probes 2 at expected and ignores it.

```
cycle  7  S0 -            S4 arrival 0#14: DATA run 15+1
cycle  8  S0 arrival 1#14 S4 arrival 0#0: DATA run 1+1    expected 2, 2 parked
cycle 10  S0 release 0#15
cycle 11  S0 release 0#1
cycle 14  S0 -            S4 release 0#15: NONE           probe of 2 ignored
	invariant "parked completion stranded at expected" failed
```

The scenario is the implementation's probe_restart pattern (1 to 34 parked, then 0), the shortest full-size form.

**slice_no_reserve** (model_slice_release_reserve.scn). Event FIFO of 2 entries, releases under the same guard as everything else. 15, 0, 1 and 2 park, 14 emits with a run of three (its probe of 1 on top), and 1#14 follows in order.

```
cycle 18  S0 arrival 1#14 S4 arrival 0#14: DATA run 15+3
cycle 21  S0 release 0#15                        output sends 14, waits for 3 words
cycle 22  S0 -            S4 arrival 1#14: DATA
cycle 25  S0 -            S4 release 0#15: NONE run 2+1    probe of 2 at expected
cycle 27  event FIFO 2 of 2, output waits for 0 and 1, release of 0 held for room
	Assertion failed: FIFO deadlock
```

With one entry kept for releases (slice_small_fifo) the same size passes.

**slice_probe_before_move**. No scenario of its own, because the implementation already sets the bit and probe_restart covers the path. 1 parks at three ahead (index only) and 14 emits with a run of 0. Its probe of 1 is above the old window and sets nothing, so after the move 1 sits in the window with its bit clear and no probe left.

```
cycle  1  S0 arrival 0#1
cycle  2  S0 arrival 0#14
cycle  6  S0 -            S4 arrival 0#14: DATA       expected 15, 1 at bit 1, clear
	invariant "parked number in the window without its probe" failed
```

**slice_index_by_flow** is the old index case under the new split and keeps model_slice_index_set.scn.

### Checks seen to fail

Every property that a variant trips is shown above: the reference comparison, stranding, the probe-in-flight check and the deadlock check. A skip that ignores its own key was also tried and passed the skip case (985,753 states), which is recorded as not shown rather than kept as a variant. The scenarios were run through `refsim` only. They have not been run against the RTL in the top-level testbench.

### Not checked

- The tail count of the implementation's output stage. The model checks the per-entry form of the slice rules.
- Host operations, sweeps, the engine-down walk and the gap timer, and index sets with more than one way.
- The properties listed as left out in the protocol models specification.

## Two outbound classes

Both models were changed for the two outbound classes. The slice model gained the first-class FIFO, the second-class entries (the event FIFO of the sections above, now holding only second-class entries), a pending table of slots with exact counts, the output rule with second_hold and background_hold chosen freely in every cycle, and the count taken back as each item leaves the slice. It now gives every event and run completion its place in its flow's order in S4 and checks that place at the output, so error events are ordered too. The message model gained the hold FIFO of each scheduler, replays that stay in flight until they leave the outbound FIFO, replays held while the hold and outbound FIFOs of both queues hold more than second_limit, and the rule that no replay starts while a direct event of its queue waits in the hold FIFO. The verifier now runs on four threads.

### Cutting the models down

The first slice model with the classes did not finish. Letting the holds take every value in every cycle tripled the rules fired per state, so the holds now take a value other than low only where the output has a second-class item to send. Each state also cost about five times as much as before, 4,000 states a second against 21,000 (`read_raw` and `write_raw` of the packed state took 45% of the time in `perf`). FIFO shifts that copy only the used entries, and items counted for the deciding operation's flow alone, brought that to about 12,000. The main case then closed with idle cycles cut from three to two.

| Run | Model | Change | States | Time | Outcome |
|---|---|---|---|---|---|
| 1 | slice | classes added, holds free in every cycle | over 2.4 M | 600 s | stopped |
| 2 | slice | holds only where they change the output | 2,918,590 | 479 s | past the limit |
| 3 | slice | cheaper shifts and class check, idle cycles 2 | 1,357,051 | 190 s | pass |
| 4 | message, own queues | hold FIFO step, engine failure | 6,581,728 | 675 s | past the limit |
| 5 | message, own queues | without the hold FIFO step | 3,338,449 | 343 s | past the limit |
| 6 | message, own queues | with the step, no engine failure | 487,092 | 64 s | pass |
| 7 | message, engine down | no step, credit limit 6, no credit returned | 461,198 | 60 s | pass |

Runs 1 to 7 used two threads on the shared machine at a load of 11 to 27. The engine failure now runs in a case of its own in which nothing is retried, and the other message cases run without it. The two slot cases and slice_skip were cut too: two slots with five completions of flow 0 took 2,065,081 states and 255 s, and with four 277,520 states. slice_skip took 963,137 states and 196 s with two stalls, and 750,876 with one.

### Result

| Case | Model | Expected | Result | States | Time |
|---|---|---|---|---|---|
| message_own_queues | message, each flow on its own queue, no engine failure | pass | no error | 487,092 | 24 s |
| message_shared_queue | message, both flows on queue 0, retry list 10, no engine failure | pass | no error | 236,382 | 12 s |
| message_engine_down | message, engine 1 fails, nothing retried | pass | no error | 461,198 | 21 s |
| message_flight_to_outbound | message, a replay leaves flight as it enters the outbound FIFO | pass | no error | 499,464 | 24 s |
| message_direct_in_replay | direct event allowed with a replay in flight | fail | sequence order or flow order | 23,944 | 1 s |
| message_flight_at_pick | a replay leaves flight when picked | fail | sequence order or flow order | 8,532 | 1 s |
| message_replay_passes_hold | a replay starts while a direct event of its queue waits in the hold FIFO | fail | sequence order or flow order | 1,886 | 0 s |
| message_credit_as_delta | credit message added as a delta | fail | credit limit exceeded | 5,686 | 0 s |
| message_park_misses_down | park after the walk emits no engine-down event | fail | engine down not reported | 48 | 0 s |
| message_run_fixed | tail release queues no further run | fail | without a release | 268 | 0 s |
| slice | slice pipeline with both classes | pass | no error | 1,357,051 | 63 s |
| slice_skip | flow 1 one completion, two scans, one stall | pass | no error | 750,876 | 39 s |
| slice_late | 4 and 1 completions, one extra arrival | pass | no error | 402,508 | 17 s |
| slice_small_fifo | flow 1 one completion, 3 second-class entries | pass | no error | 216,313 | 9 s |
| slice_stall | 3 and 2 completions, eight stalls | pass | no error | 40,858 | 2 s |
| slice_two_slots | 4 and 2 completions, two slots | pass | no error | 277,520 | 11 s |
| slice_one_slot | one slot | pass | no error | 217,366 | 11 s |
| slice_history_three | history of three writes | fail | from the reference | 46,018 | 1 s |
| slice_index_by_flow | own sets forwarded from the same flow only | fail | from the reference | 51,830 | 1 s |
| slice_run_by_one | expected moved by one per release | fail | stranded at expected | 616,169 | 18 s |
| slice_probe_ignored | probe hit at expected ignored | fail | stranded at expected | 566,942 | 18 s |
| slice_probe_before_move | probe of expected+3 judged before the move | fail | without its probe | 25,011 | 0 s |
| slice_no_reserve | 2 second-class entries, none kept for releases | fail | FIFO deadlock | 46,882 | 1 s |
| slice_count_at_release | count taken back at the release | fail | pending flow sent first class | 669,425 | 22 s |
| slice_second_ahead | second class first whenever it may go (slice_stall size) | fail | out of its flow's order | 2,356 | 0 s |
| slice_slot_not_forwarded | slot not passed to younger operations | fail | pending flow sent first class | 24,245 | 1 s |
| slice_slot_forward_late | slot not passed to the operation issued in the same cycle | fail | pending flow sent first class | 54,328 | 2 s |
| slice_errors_first | error events first class also for a pending flow (slice_late size) | fail | pending flow sent first class | 17,647 | 0 s |
| slice_no_fifo_escape | no escape on entries (slice_small_fifo size) | fail | first class stopped | 14,416 | 0 s |
| slice_no_slot_escape | no escape on slots (slice_two_slots size) | fail | first class stopped | 73,432 | 3 s |
| slice_escape_above_stop | 2 second-class entries with 1 kept, escape as specified | fail | first class stopped | 613 | 0 s |
| slice_slot_guard_issue | slot guard counts only the issuing operation, one slot | fail | no free pending slot | 22,829 | 1 s |
| slice_slot_guard_release | releases wait for a free slot, one slot | fail | FIFO deadlock | 2,034 | 0 s |

The target printed `33 passed, 0 failed` and took 30 minutes of wall time on four threads, most of it in compiling the 33 verifiers (about 45 s each). The longest check was the slice case at 63 s.

### Counterexamples

The excerpts come from single-thread runs, one line per cycle, with the operation that S0 issues, the decision of S4 and, where it matters, the FIFOs and the slot counts after the cycle. Flows start at 14, so 0#0 is the third number of flow 0. Each counterexample became a scenario at full size, written by `model/scenarios.py`.

**slice_count_at_release** (model_slice_count_at_release.scn). 15 parks, 14 fills the gap with a run of one, and the release of 15 takes its count back in S4. Its word is still in S5 when 0#0 is decided.

```
  5  S4 arrival 0#14: DATA first run 15+1   pend 0:1
  8  S0 release 0#15
  9  S0 arrival 0#0
 12  S4 release 0#15: NONE                  pend (none)
 13  S4 arrival 0#0
	Assertion failed: event of a pending flow sent first class
```

**slice_second_ahead** (model_slice_first_ahead.scn). 15 parks, 14 fills the gap and 0#0 follows it. With the second class going first, the output pops the run's entry in cycle 7 while 14 waits in the first-class FIFO, ev_ready is low for six cycles, and the word of 15 leaves ahead of 14.

```
  5  S4 arrival 0#14: DATA first run 15+1
  6  S4 arrival 0#0: DATA second
  7  first [0#14]  second entry of 15 popped, one word to come
  8 to 13  ev_ready low
 14  data [0#15] leaves
	Assertion failed: event out of its flow's order
```

**slice_slot_not_forwarded** and **slice_slot_forward_late** (model_slice_slot_forward.scn). 0#14 fills the gap of 15 and takes slot 0 in S4 at cycle 5. Without forwarding, 0#0, one cycle behind it, finds no slot in S4 at cycle 6. With forwarding only to S1 to S3, 0#2 issues at cycle 5, reads the table before the write, and fails in S4 at cycle 9.

```
  1  S0 arrival 0#14
  2  S0 arrival 0#0
  5  S4 arrival 0#14: DATA first run 15+1   pend 0:1
  6  S4 arrival 0#0
	Assertion failed: event of a pending flow sent first class
```

**slice_errors_first** (model_slice_errors_first.scn). 15 parks and 14 arrives twice. The second 14 is late behind the run of 15, and its CODE_LATE goes first class at cycle 6 while 15 is still queued.

**slice_no_fifo_escape** (model_slice_escape.scn). Three second-class entries with one kept for releases. The run entry of 15 and the second-class event of 0#0 fill the two usable entries while second_hold stays high from cycle 8, and S0 refuses 1#14 for good.

```
  5  S4 arrival 0#14: DATA first run 15+1
 11  S4 arrival 0#0: DATA second            second [run 15, 0#0]  second_hold
 15  second [run 15, 0#0]  data [0#15]  second_hold, S0 refuses every arrival
	Assertion failed: first class stopped
```

**slice_no_slot_escape** (model_slice_escape.scn). Two slots. 0#14 fills a gap of two and 1#14 a gap of one, so both slots are in use while second_hold stays high, and S0 refuses the last arrival of flow 0 although the entries are not over half used.

**slice_escape_above_stop** (no scenario of its own, covered by model_slice_escape.scn). Two second-class entries with one kept. S0 stops at one entry, the escape needs two, and under second_hold the first class stops.

**slice_slot_guard_issue** (model_slice_slots_exhausted.scn). One slot. 0#14 and 1#14 both fill gaps and issue two cycles apart, and the guard counted only the issuing operation, so 1#14 finds no free slot in S4 at cycle 7 (`no free pending slot`).

**slice_slot_guard_release** (model_slice_slots_exhausted.scn). One slot, held by the run of 15 after cycle 9. Its release waits for a free slot that only its own word can give back.

```
  9  S4 arrival 0#14: DATA first run 15+1   pend 0:1
 12  second entry of 15 popped, one word to come, release of 15 held
	Assertion failed: FIFO deadlock
```

**message_replay_passes_hold** (model_message_hold_pass.scn). 0 and 1 take both credits and wait in the hold FIFO, 2 goes to the retry list. 0 moves on and leaves, its credit returns, and the replay of 2 enters the outbound FIFO ahead of 1.

```
Rule "completion arrives", f: 0, s: 0 fired.      hold [0]
Rule "completion arrives", f: 0, s: 1 fired.      hold [0 1]
Rule "completion arrives", f: 0, s: 2 fired.      retry [2]
Rule "direct event reaches outbound", q: 0 fired.
Rule "event leaves", q: 0 fired.
Rule "dpu consumes", q: 0 fired.
Rule "credit message", behind: 0, q: 0 fired.
Rule "replay issued", q: 0 fired.
Rule "replay reaches outbound", q: 0 fired.       outbound [2], hold [1]
Rule "event leaves", q: 0 fired.
	Assertion failed: flow order
```

**message_flight_at_pick** fails in the same way as message_direct_in_replay and keeps model_message_replay.scn.

### Scenarios

Every scenario passes against the reference model (`refsim -q`). They were then run in the top-level testbench with `JOBS=4 bash tests/top/run.sh` and the scenario files as arguments, on commit 46b0c15 with slice, scheduler and top-level RTL changes not yet committed (the slice already held a pending table and the scheduler the hold FIFO rule). The run took 105 s.

| Scenario | Counterexample | refsim | Top-level testbench |
|---|---|---|---|
| model_slice_count_at_release | slice_count_at_release | pass, 66 events | pass |
| model_slice_first_ahead | slice_second_ahead | pass, 50 events | pass |
| model_slice_slot_forward | slice_slot_not_forwarded, slice_slot_forward_late | pass, 12 events | pass |
| model_slice_errors_first | slice_errors_first | pass, 205 events | pass |
| model_slice_slots_exhausted | slice_slot_guard_issue, slice_slot_guard_release | pass, 181 events | pass |
| model_slice_escape | slice_no_fifo_escape, slice_no_slot_escape, slice_escape_above_stop | pass, 901 events | pass |
| model_message_hold_pass | message_replay_passes_hold | pass, 984 events | pass |

The ten older model scenarios passed in the same run (`29 passed, 0 failed` with the planted checks of run.sh).

A passing scenario here does not show that it catches its fault. We put two of the faults into copies of that RTL and ran the scenarios on them. With the scheduler's hold FIFO test removed from its replay room check, model_message_hold_pass still passes. At full size the case needs a direct event held for about 36 cycles, while the returns that hold it come in bursts of at most POP_LIMIT once second_hold stops new replays, so the testbench may not be able to reach it. With the slice output changed to send the second class first whenever it may, all six slice scenarios still pass, also in nine hand-made variants of model_slice_first_ahead with the gap fills 100 to 450 ns behind a run of 33, 40 or 200. The implementation loads a run behind a first-class event through the tail count, which costs a cycle without a second-class item, and a waiting first-class event leaves in that cycle. The fault needs the slice output held while both are ready, which the testbench does not produce on demand.

### Checks seen to fail

Each new property is shown failing by a variant above: the class check (four variants), the order check at the output (slice_second_ahead), the first-class stop (three variants), the slot check (slice_slot_guard_issue), the deadlock check (slice_slot_guard_release), and the credit limit with the hold FIFO (message_credit_as_delta). The first run of the target also failed on the model itself: message_credit_as_delta stopped on the hold FIFO bound of the model before the credit invariant could fire, and the target printed `32 passed, 1 failed`. The hold FIFO now has room for one event past the limit.

### Not checked

- The pending table that keeps each flow's last second-class position, and an output whose second class waits only for background_hold. The slice model checks the counted slots and the second_hold rule.
- More than two flows, so a table of 32 slots is covered through its guard and the one and two slot cases only.
- Engine-down events of sweeps and background_hold on scans in the slice model.
- Retries while an engine is down in the message model.
- The latency bounds of either class. The models check order, exactly once and progress, not time.
- That the new scenarios catch their faults in the RTL, as set out above.

## Position form of the pending table

The slice model now holds the pending table that the RTL builds, in place of the counted slots. A way keeps the position that `added` took after its flow's last second-class item, `left` counts the items out through one register, and a way is live while its position is ahead of `left`. The model has one set of two ways for every flow and positions of 4 bits (live 1 to 7 ahead, both counters starting at 13 so that both parts wrap). It follows the RTL stage by stage:

- S1 reads the set, and a cycle with S1 empty is a tidy slot.
- S3 applies the three older table writes as marks that are live without a position test, tests the other ways against `left`, and adds the items of the operation two ahead on the same flow.
- S4 adds the items of the operation just ahead on the same flow, applies the write now in S5 to the way choice, and picks the own live way, a way that is not live, a live ANY way or way 0 (which becomes ANY).
- S5 gives the write its position and the RAM is written at the end of S6. tidy_due empties S0 for a cycle in slice_tidy.

The S6 push into the output FIFOs now lands at the end of S6, so the output stage sends an entry one cycle later than in the earlier model, as in the RTL. A new case, slice_three_flows, has three flows pending in one set of two ways, which the two-flow cases cannot reach.

The seven slot cases went with the slots: slice_two_slots, slice_one_slot, slice_slot_not_forwarded, slice_slot_forward_late, slice_no_slot_escape, slice_slot_guard_issue and slice_slot_guard_release. Each sets a constant that the model no longer has, and their results on the slot form are in the section above. Their scenarios stay in tests/cases and still run in the top-level testbench. The model Makefile now makes each case a target of its own, so `make -j` runs several verifiers at once, and a case with no result counts as failed.

### Result

The command, from the root of this tree:

```
make model BUILD=<build directory> -j4
```

It printed `40 passed, 0 failed` after 8 min 35 s of wall time. Each verifier ran on four threads, four at once, on a 15-core machine that other jobs loaded to between 7 and 17, so the times below are longer than on an idle machine (the slice case took 74 s in a trial run of its own and 91 s here). Two earlier runs of the target printed `39 passed, 0 failed` (10 min 7 s and 8 min 29 s), before the way-choice variant was split in two and, in the first, before an unused constant for a table written at the end of S5 was taken out. Every case that passes had the same state count in all three. A broken variant stops at its first error, and with four threads racing to it its count changes from run to run.

| Case | Model | Expected | Result | States | Time |
|---|---|---|---|---|---|
| message_own_queues | message, each flow on its own queue | pass | no error | 487,092 | 29 s |
| message_shared_queue | message, both flows on queue 0 | pass | no error | 236,382 | 16 s |
| message_engine_down | message, engine 1 fails, nothing retried | pass | no error | 461,198 | 27 s |
| message_flight_to_outbound | message, replay leaves flight entering the outbound FIFO | pass | no error | 499,464 | 28 s |
| message_direct_in_replay | direct event allowed with a replay in flight | fail | sequence or flow order | 34,181 | 1 s |
| message_flight_at_pick | replay leaves flight when picked | fail | sequence or flow order | 10,599 | 0 s |
| message_replay_passes_hold | replay starts past a held direct event | fail | sequence or flow order | 3,520 | 0 s |
| message_credit_as_delta | credit message added as a delta | fail | credit limit exceeded | 3,559 | 0 s |
| message_park_misses_down | park after the walk emits no engine-down event | fail | engine down not reported | 48 | 0 s |
| message_run_fixed | tail release queues no further run | fail | without a release | 295 | 0 s |
| slice | 5 and 2 completions, two stalls | pass | no error | 2,083,220 | 91 s |
| slice_skip | 5 and 1 completions, two scans, one stall | pass | no error | 1,110,654 | 59 s |
| slice_late | 4 and 1 completions, one extra arrival | pass | no error | 764,174 | 39 s |
| slice_small_fifo | flow 1 one completion, 3 second-class entries | pass | no error | 406,605 | 21 s |
| slice_stall | 3 and 2 completions, eight stalls | pass | no error | 67,512 | 2 s |
| slice_one_way | one way in the pending table | pass | no error | 1,946,773 | 99 s |
| slice_tidy | S0 empty after 4 busy cycles | pass | no error | 2,507,741 | 132 s |
| slice_three_flows | three flows, 3, 2 and 2 completions | pass | no error | 1,854,416 | 130 s |
| slice_history_three | history of three writes | fail | from the reference | 37,944 | 2 s |
| slice_index_by_flow | own sets forwarded from the same flow only | fail | from the reference | 128,078 | 4 s |
| slice_run_by_one | expected moved by one per release | fail | stranded at expected | 283,767 | 9 s |
| slice_probe_ignored | probe hit at expected ignored | fail | stranded at expected | 913,369 | 23 s |
| slice_probe_before_move | probe of expected+3 judged before the move | fail | without its probe | 20,892 | 1 s |
| slice_no_reserve | 2 second-class entries, none kept for releases | fail | FIFO deadlock | 143,687 | 4 s |
| slice_count_at_release | item counted out when its release is decided (slice_late size) | fail | first class behind | 67,628 | 1 s |
| slice_second_ahead | second class first whenever it may go (slice_stall size) | fail | out of its flow's order | 14,170 | 0 s |
| slice_errors_first | error events first class for a pending flow (slice_late size) | fail | first class behind | 41,941 | 1 s |
| slice_no_fifo_escape | no escape on entries (slice_small_fifo size) | fail | first class stopped | 54,724 | 1 s |
| slice_escape_above_stop | 2 entries with 1 kept, escape as specified | fail | first class stopped | 691 | 0 s |
| slice_class_no_young | class without the items of the op just ahead | fail | first class behind | 75,571 | 1 s |
| slice_class_no_second | class without the items of the op two ahead | fail | first class behind | 177,163 | 3 s |
| slice_class_second_any_flow | items of the op two ahead added whatever its flow | fail | with nothing pending | 14,724 | 0 s |
| slice_table_history_short | two older table writes applied in S3, not three | fail | first class behind | 598,875 | 13 s |
| slice_choice_no_young | way choice of an operation without the write now in S5 | fail | first class behind | 634,384 | 15 s |
| slice_tidy_no_young | way choice of a tidy slot without the write now in S5 | fail | first class behind | 432,448 | 10 s |
| slice_any_missing | victim of a full set given the new tag, one way | fail | first class behind | 193,533 | 4 s |
| slice_three_any_missing | the same with three flows and two ways | fail | first class behind | 930,489 | 32 s |
| slice_tidy_clears_live | tidy slots clear every way | fail | first class behind | 457,849 | 10 s |
| slice_live_at_left | a position equal to left counts as live | fail | live at rest | 340,708 | 9 s |
| slice_position_short | a way takes the position of the last item, not the one after | fail | first class behind | 96,369 | 3 s |

No case ran past five minutes, so none was cut down. Two variants needed a larger size than the slice case before they failed:

| Run | Change | States | Time | Outcome |
|---|---|---|---|---|
| 1 | count at release, slice case size | 2,186,362 | 91 s | no error |
| 2 | count at release, slice_late size | 184,537 | 4 s | fails as intended |
| 3 | three flows, 2, 2 and 2 completions | 238,416 | 22 s | no error, ANY reached (a scratch invariant against ANY fails after 44,929 states) |
| 4 | ANY missing at the size of run 3 | not recorded | | no error |
| 5 | three flows, 3, 2 and 2 completions | 1,854,416 | 94 s | no error |
| 6 | ANY missing at the size of run 5 | 930,669 | 33 s | fails as intended |

In run 1 the event that goes wrong must be decided three or more cycles after the release's S4, and at that size S0 has nothing left to issue in those cycles. In run 4 the flow that loses its way has no completion left to send. Runs 1 to 6 used four threads on the loaded machine.

### Counterexamples

The lines are condensed from the verifier's traces, one per cycle: the operation that S0 issued and the decision of S4 (flows start at 14, so 0#0 is the third number of flow 0). The traces of slice_choice_no_young, slice_three_any_missing, slice_tidy_clears_live, slice_count_at_release and slice_live_at_left come from 4-thread runs and need not be the shortest. The others come from single-thread runs, slice_tidy_no_young from one made before the variant was split off slice_choice_no_young, which then covered both.

**slice_class_no_young**. 15 parks, 14 fills the gap with a run of one, and 0#0 follows one cycle behind.

```
  5  S4 arr 0#14 DATA first run 15+1
  6  S4 arr 0#0  DATA first              the run's item 15 is still queued
	invariant "event sent first class behind a second-class item of its flow" failed
```

**slice_class_no_second** is the same with 0#0 two cycles behind the gap fill (decided at cycle 7), and **slice_table_history_short** with 0#0 five cycles behind (gap fill decided at cycle 5, 0#0 at cycle 10), where the write of the gap fill lands on the edge that 0#0 reads and only the oldest history entry holds it. **slice_class_second_any_flow**: 1#14, two cycles behind the gap fill of flow 0, goes second class with nothing of its own in the slice (`event sent second class with nothing pending`).

**slice_choice_no_young** (model_slice_way_race.scn). 0#14 fills the gap of flow 0, and 1#14 fills the gap of flow 1 one cycle later. Without the write of flow 0, which is in S5, the way choice of flow 1 sees way 0 as not live and takes it.

```
  7  S4 arr 0#14 DATA first run 15+1
  8  S4 arr 1#14 DATA first run 15+1
  9  table w0: flow 0, position 14
 10  table w0: flow 1, position 15
 11  S4 arr 0#0  DATA first run 1+1       0#15 still queued
	invariant "event sent first class behind a second-class item of its flow" failed
```

**slice_tidy_no_young** (no scenario catches it, below). S0 leaves cycle 2 empty, so a tidy slot is in S4 at cycle 6 while the gap fill's write is in S5. Without that write the tidy slot sees way 0 as not live and clears it.

```
  5  S4 arr 0#14 DATA first run 15+1
  7  table w0: flow 0, position 14 (RAM written)
  8  table w0 cleared by the tidy slot
  9  S4 arr 0#0  DATA first run 1+2       15 still queued
	invariant "event sent first class behind a second-class item of its flow" failed
```

**slice_three_any_missing** (model_slice_any_set.scn). Flows 0 and 1 fill their gaps and hold ways 0 and 1. Flow 2 fills its gap next, finds both ways live with other flows and, given its own tag instead of ANY, takes way 0 from flow 0.

```
  5  S4 arr 0#14 DATA first run 15+1
  8  S4 arr 1#14 DATA first run 15+1
 10  S4 arr 2#14 DATA first run 15+1
 12  table w0: flow 2, w1: flow 1
 13  S4 arr 0#0  DATA first               0#15 still queued
	invariant "event sent first class behind a second-class item of its flow" failed
```

**slice_any_missing** fails the same way with one way and two flows, when 1#14's run takes the way of flow 0.

**slice_tidy_clears_live** (model_slice_tidy_pass.scn). 0#15 arrives at expected and starts a run of 0 at cycle 6, the tidy slot that S0 left empty at cycle 3 clears the new way at cycle 9, and 0#1 is decided first class at cycle 10 while 0#0 waits at the output.

**slice_position_short** (model_slice_position_held.scn). The gap fill at cycle 5 writes position 13, equal to `left`, so flow 0 reads as done at once. 0#0 is decided first class at cycle 11 while the run's item 15 waits.

**slice_count_at_release** (model_slice_count_at_release.scn). 0#0 fills the gap with a run of 1 at cycle 7. The release of 1 is decided at cycle 14 and counted out, and a second copy of 0#14, issued at cycle 13 and late, is decided first class at cycle 17 while the word of 1 is held by second_hold.

**slice_live_at_left** (no scenario, below). The run's item 2 leaves at cycle 18, and from cycle 19 `left` equals the position of flow 0's way. The way counts as live and the tidy slots keep it (`pending table live at rest`).

### Scenarios

Each new counterexample maps to a scenario in tests/cases, written by `model/scenarios.py`. model_slice_position_held and model_slice_way_race are new here. The other three were written before this run and were checked against their generator (regenerated, no difference). Every scenario in tests/cases passes against the reference model (`refsim -q`, 30 of 30). All 22 model scenarios pass in the top-level testbench on this tree: `tests/top/run.sh` with the 22 files as arguments printed `35 passed, 0 failed` with its 13 planted checks.

To see whether a scenario catches its fault, we put the fault into a copy of the RTL, built the top-level testbench on it and ran the scenario.

| Scenario | Counterexamples | refsim | Testbench, this RTL | Fault planted in a copy of the RTL | Testbench on that copy |
|---|---|---|---|---|---|
| model_slice_pending_distance | class_no_young, class_no_second, table_history_short | pass, 240 events | pass | S4 class without the op just ahead | fails: flow 14, 2 seen before 1 |
| | | | | S3 class without the op two ahead | fails: flow 12, 2 seen before 1 |
| | | | | oldest table history entry not applied | fails: flow 32, 2 seen before 1 |
| model_slice_any_set | any_missing, three_any_missing | pass, 224 events | pass | victim of a full set keeps its not-ANY mark and takes the new tag | fails: flow 2182, 3 seen before 1 |
| model_slice_tidy_pass | tidy_clears_live | pass, 2,200 events (1,840 after the change below) | pass | tidy slots clear both ways | fails: flow 410, 31 seen before 1 (flow 110, 13 seen before 1 after the change) |
| model_slice_position_held | position_short | pass, 801 events | pass | way written with the position less one | fails: flow 4, 2 seen before 1 |
| model_slice_way_race | choice_no_young | pass, 640 events | pass | way choice of an operation without the youngest write | fails: flow 190, 2 seen before 1 |
| none | tidy_no_young | | | way choice of a tidy slot without the youngest write | tidy_pass, pending_distance, any_set, position_held and way_race all pass |
| model_slice_count_at_release | count_at_release | pass, 66 events | pass | not planted | |

Two faults needed a second scenario. The position fault passed model_slice_count_at_release and model_slice_pending_distance. At full size `left` lags by two cycles and S3 looks up a cycle before S4, so a position one short matters only while the flow's last item waits at the head of the second class. model_slice_position_held makes it wait there, under a level held above second_limit by engine-down events and in-order traffic, and catches the fault. The way-choice fault of an operation passed model_slice_any_set, model_slice_pending_distance and model_slice_tidy_pass. model_slice_way_race sends pairs of flows of one set so that their gap fills often reach S0 one cycle apart, and catches it.

model_slice_tidy_pass parked 30 numbers on each of its 20 flows, 600 completions in slice 0, which the pause count of commit da9538f (default parked_bound 256) stops: the pause lines stayed up for 3,024 cycles, the gap timeouts fired and the run failed. Its generator now parks 1 to 12 (240 completions), and the flows stay pending for about 20 us instead of 25 us. On commit 154626b the new file passes refsim (1,840 events, 108 expects) and the top-level testbench, and a copy of the RTL whose tidy slots clear both ways fails it (flow 110, 13 seen before 1).

A copy of the RTL that prints the pending table's ANY count showed that model_slice_any_set makes one ANY way in slice 0 and that none of the other 29 scenarios makes one. The implementation notes record none for the earlier top-level runs.

No scenario catches a tidy slot that leaves the youngest write out. At full size a tidy slot reads the next set in turn, so it meets the write of its own set one cycle ahead only when the tidy pointer happens to stand at that set, which a top-level test cannot arrange. The model has one set, where every tidy slot meets it. The slice unit testbench plants the youngest write left out of the way choice, for operations and tidy slots together.

slice_live_at_left and slice_class_second_any_flow have no scenario. Both give a needless second class and no change of order, and the top-level testbench does not check latency in scenarios, so no scenario could catch them. The slice unit testbench compares the class of every operation with its own table model and checks that no way is live after a drain, which covers both.

### Tidy slots that clear nothing

A copy of the model whose tidy slots write nothing passed every case it ran: slice (1,813,032 states), slice_skip (916,090), slice_late (637,275), slice_one_way (1,801,686), slice_tidy (2,238,125) and slice_three_flows (1,634,452). A stale way reads as live again only after nine more items have left, and no case showed that, so the model does not check what tidy slots are for. The slice unit testbench does (tidy, and the planted `tidy_due` fault).

### Checks seen to fail

Every new variant above fails with its own error, and the table lists what it trips. The runner was also given the slice_stall case, a broken variant that is the good slice_stall model (so it cannot fail), a constant that does not exist and a case with no settings, whose check script stops before it writes a result:

```
make -C model model BUILD=<dir> -j3 CASES="slice_stall demo_bug_absent demo_no_const demo_empty" ...
FAIL demo_no_const: no constant NO_SUCH
./check.sh: 5: shift: can't shift that many
PASS slice_stall: 67512 states, 2 s
FAIL demo_bug_absent: expected "first class behind", got no error
1 passed, 3 failed
make: *** [Makefile:56: model] Error 1
```

The results file lists demo_empty as `FAIL demo_empty: no result`, and make exits with status 2.

### Not checked

- The model's leave-outs listed in the protocol models specification, among them the tail count, more than one pending table set, positions of 30 bits and a stale way read as live again after `left` comes round.
- slice_count_at_release, slice_live_at_left and slice_class_second_any_flow in the RTL, for which no fault was planted, and a tidy slot without the youngest write, which no scenario catches.
- The top-level testbench was run only on the scenarios, not on its full CI list. The RTL was not changed.

## Engine-down laps in the message model

The message model now follows the lap walk of release 2.1. A failure starts a lap of its engine that visits every flow once, waiting or not, at any later point. A visit takes the lap of one engine or the laps of both at once and emits one engine-down event naming its engines when the flow waits, and a park that starts a wait names the down engines whose lap has still to visit the flow. The checker keeps the engines named to each flow in its present wait. An event must name at least one engine, only down ones and none already named in the wait, and the invariant asks every waiting flow for every down engine to be named or still to come. DOWN_FROM keeps engine 1 as the only one that fails in message_engine_down.

Two cases were added. message_two_downs lets both engines fail. With both flows (3 and 2 completions) it passed the five-minute limit under a load of about 17, so it has one flow of 4 completions on one queue, which is enough for the flow to wait twice. message_park_names_all names every down engine at a park, also those whose lap has still to come.

```
make model, commit 386ac3f
PASS message_engine_down: 517179 states, 18 s
PASS message_park_misses_down: fails as intended (engine down not reported), 204 states, 0 s
PASS message_two_downs: 127832 states, 2 s
PASS message_park_names_all: fails as intended (engine named twice), 36 states, 0 s
42 passed, 0 failed
```

message_engine_down grew from 461,198 to 517,179 states with the engine sets in the events. The counterexample of message_park_names_all is the intended one: the flow parks after engine 0's failure while engine 0's lap has yet to visit it, the park names engine 0, and the lap's sweep finds the flow waiting and names it again.

### Not checked

- Two flows with two failures, an engine that comes back and fails again, and the cycle timing of the walker (the S3 question, the fetch in the park's S4), which only the slice unit testbench and the top-level tests reach.

## Class rule on completions and turns at S0

The slice model now follows the class rule in which only second-class completions make a flow pending. A run, or an in-order event sent second class, writes its flow's way. A second-class error event moves `added` and writes no way, so it waits behind the completions of its flow but does not hold the flow's later arrivals. The order check changed with it. An item may leave ahead of an earlier error event of its flow that waits in the second class, and of nothing else. Each number leaves once as data or as a gap timeout, and data in sequence order. S0 follows the turns of the RTL: a release taken while an arrival was offered yields to arrivals and to skips and scans until an arrival has issued, and it still goes when nothing else can.

Three cases were added. slice_late_small_fifo is slice_late with the three entries of slice_small_fifo, where the full FIFO holds S0 back long enough for an arrival to meet a held error event. slice_errors_pending puts the earlier rule back at that size and fails the class check. slice_position_completions counts completions only into `added` while `left` counts every item, and fails the range check.

The first run of the target, with the yield ending at any other issue, printed `45 passed, 0 failed`, with the main case at 2,120,547 states in 83 s. The model was then changed to hold the yield across a skip or scan, as the RTL of commit c113818 does, and the target was run again on the merge of that RTL (commit 473f1ac with the model change in the working tree):

```
make -C model model BUILD=<dir>
45 passed, 0 failed
```

Each verifier ran on four threads, one at a time, on the shared machine at a load of about 15. The passing cases, against the figures of the position-form run above (earlier class rule, releases always first):

| Case | States before | States now | Time now |
|---|---|---|---|
| slice | 2,083,220 | 2,120,547 | 103 s |
| slice_skip | 1,110,654 | 1,126,941 | 65 s |
| slice_late | 764,174 | 786,040 | 36 s |
| slice_small_fifo | 406,605 | 492,350 | 24 s |
| slice_late_small_fifo | (new) | 903,309 | 43 s |
| slice_stall | 67,512 | 67,512 | 3 s |
| slice_one_way | 1,946,773 | 1,982,177 | 88 s |
| slice_tidy | 2,507,741 | 2,593,349 | 156 s |
| slice_three_flows | 1,854,416 | 1,875,620 | 111 s |

The main case with the new class rule and releases always first (ALTERNATE false) has 2,082,689 states, so the turns add about 2% there. The new variants:

```
PASS slice_errors_pending: fails as intended (with nothing pending), 72684 states, 2 s
PASS slice_position_completions: fails as intended (past the position range), 73218 states, 1 s
```

The counterexample of slice_errors_pending: flow 0 parks 15 and 1, 14 arrives and its run of 15 goes second class with a late copy of 14 behind it, 15 leaves and second_hold keeps the late copy, and 0 then arrives in order and goes second class with no completion of its flow in the slice. With six idle cycles at the size of slice_late, the same variant found no error. Every other broken variant failed with its own error as before.

### Not checked

- The bound of one release ahead of a waiting arrival, which is a latency and is checked in the slice unit testbench (release_turns).
- A gap timeout passed by a later completion was allowed by the order check but not looked for in a trace.

## Stored in-order completions

The slice model now takes the rule of review R36. While the entry FIFO is at its reserve, S4 writes an in-order arrival of a pending flow to the store, queues a run that starts at its own number, and the number leaves through a release like a parked one. The model keeps no entry credits, so a cycle input (`reserve`) may store such an arrival in any cycle in which the store and an index set of its key have room. STORE_IN_ORDER is on in every case. Two broken variants were added: slice_stored_run_past starts the stored arrival's run one past its number, and slice_stored_unindexed writes no index way for it.

The first runs of the main case took 183 s and 223 s for 3,106,870 states, with the `reserve` test first in the guard of the cycle rule, where it was evaluated for all 432 rule instances of every state. With the test moved to the end of the guard the same space took 160 s, and that form is committed.

The whole target on commit 6ed8d07, run alone with `make model` on the shared machine at a load of about 12 to 19, took 50 minutes:

```
PASS slice_stored_run_past: fails as intended (behind expected without a release), 90402 states, 2 s
PASS slice_stored_unindexed: fails as intended (release of a number not parked), 97235 states, 2 s
48 passed, 0 failed
```

| Case | States before | States now | Time now |
|---|---|---|---|
| slice | 2,120,547 | 3,106,870 | 169 s |
| slice_skip | 1,126,941 | 1,602,488 | 94 s |
| slice_release_first | 2,082,689 | 3,042,439 | 153 s |
| slice_late | 786,040 | 1,191,289 | 57 s |
| slice_small_fifo | 492,350 | 908,243 | 45 s |
| slice_late_small_fifo | 903,309 | 1,298,510 | 63 s |
| slice_stall | 67,512 | 82,840 | 4 s |
| slice_one_way | 1,982,177 | 2,851,986 | 142 s |
| slice_tidy | 2,593,349 | 4,086,183 | 210 s |
| slice_three_flows | 1,875,620 | 2,158,116 | 158 s |

Every older broken variant still fails with its own error. The message cases are unchanged by this work.

The counterexample of slice_stored_run_past: flow 0 parks 2 and 15, 14 fills the gap and queues the run of 15, and 0 follows in order while that run is queued and is stored. Its run would start at 1, which is not parked, so no run is queued and 0 sits behind expected with no release. The counterexample of slice_stored_unindexed: flow 0 sends 14 and 15 in order and parks 1, 0 fills the gap with a run of 1, and 2 follows while that run is queued and is stored without an index way, so its release finds nothing. Both are faults of a broken model, not of the RTL rule, so no scenario was written for them.

### Not checked

- The entry room that the rule keeps for other flows' arrivals, the reserve of eight and the tail count, which the model does not have.
- The unmarked encoding of the RTL flow entry, which leaves the stored number out through taken_extra, and held_count and the slice counters.
- slice_tidy ran in 210 s and 237 s in two runs at these loads, so a more heavily loaded machine can take it past the five-minute limit.
