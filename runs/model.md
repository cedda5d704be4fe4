# Protocol models

rumur 2025.02.02, verifier built with `cc -O2 -mcx16 ... -lpthread`, two threads, deadlock detection off (the DPU credit repeat is always enabled, so deadlock is checked by the model's own properties). `make -C model model` runs every case below with a five-minute limit. The models are described in the protocol models specification.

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
