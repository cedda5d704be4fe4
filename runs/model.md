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
