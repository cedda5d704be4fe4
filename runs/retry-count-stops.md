# Retry unit cases where drops are in no F6

## Cause

The interface document (Router events) names three cases in which the drops of an overflow are counted by no F6, and review T19 had no test. The retry store keeps an overflow's count in 20 bits and relieves it only with rollover records. With no SRAM record slot, or after a marker of 65,535 has left at drain, no record is written and the count stops at 2^20 - 1. A rollover record that an SRAM reset loses, or that comes back uncorrectable, is counted as one event.

## What was added

Four retry unit cases watch one queue. Each checks that every drop is in exactly one F6 and that no answer retires a backlog entry that the scheduler does not hold. They fail on the RTL as it is and stay in as listed misses, each for its named checks up to the figure it gives. No RTL was changed.

```
  1100000 drops, 1048575 of them in 17 F6 (16 of 65,535), 0 events answered, lost weight 0, 0 entries retired past the backlog
FAIL count_stops_no_slot [uncounted=51425] (1 errors)
  1100000 drops, 1048575 of them in 17 F6 (16 of 65,535), 10 events answered, lost weight 0, 0 entries retired past the backlog
FAIL count_stops_after_drain_marker [uncounted=51425] (1 errors)
  200000 drops, 3395 of them in 1 F6 (0 of 65,535), 0 events answered, lost weight 13, 3 entries retired past the backlog
FAIL t19_sram_reset_rollover [uncounted=196605,retired=3] (2 errors)
  65636 drops, 101 of them in 1 F6 (0 of 65,535), 10 events answered, lost weight 0, 1 entries retired past the backlog
FAIL t19_ecc_rollover [uncounted=65535,retired=1] (2 errors)
```

count_stops_after_drain_marker reaches the marker at drain with the store nearly empty. A pop of the queue decides beside the due drop while a pool block is free, so the rollover waits and the drained list answers the pop with a marker of 65,535.

tests/retry/run.sh now counts listed misses with flow/tally.py and exits 0 when only they fail. Before, it exited 1 on every run because of the two share misses, so mutant M5 (`bash tests/retry/run.sh`) was caught whatever the mutant did. M5 is still caught with the new exit status.

## Results

| Check | Before (feacf67) | After |
|---|---|---|
| tests/retry/run.sh | 25 passed, 2 failed, exit 1 | 25 passed, 6 failed, 6 known, exit 0 |
| testbench run alone | 48 s, 54 ms simulated | 67 s, 82 ms simulated (watchdog 110 ms, timeout 200 s) |
| flow/run_units.sh | not run | 667 passed, 6 failed in 4 min 43 s, which flow/tally.py counts as 667 passed, 0 failed, 6 known |
| tests/retry/plant.sh | 19 of 19 on afc2d30 | 19 of 19 in 47 min 3 s on the tree of 75f1e45 |
| flow/mutants.py run --only M5 | caught by the listed misses alone | caught, 2 min 21 s |

The rule checks pass when the count stays whole. In a build outside the test list, the first two cases with 1,048,575 drops counted every drop in 17 F6. The last two without the reset or the flip counted every drop and retired nothing. They failed only their setup checks, which expect the lost marker and the error answer. A copy of the list with 51,424 for count_stops_no_slot made run.sh exit 1 with `failed: count_stops_no_slot [uncounted=51425] (uncounted=51425 against 51424 listed)`, and a copy without flow/tally.py failed with `FAIL listed_misses`. On the planted copies the rollover_after_split fault also fails count_stops_after_drain_marker on its setup and overcounted checks, and rollover_count moves the T19 figures to 196,608 and 65,536. plant.sh picks listed misses by test name, so neither of these counts there.

## Not run or not checked

- No case drains a list inside the three-drop delay that another queue's first drop or rollover gives a due rollover. That is the other way to a marker of 65,535 at drain with the store empty.
- The count at ROLL_LIMIT has no case of its own, because it needs 16 x 65,535 drops before the 1,048,575 that stop it, about 10 s more of the run.
- T19 is seen at the store's answers only. The scheduler side, where its backlog stays one below the store's and a later overflow's marker is never popped, is not driven.
- Nothing was run at the top level, and no synthesis was run, since no RTL changed.
