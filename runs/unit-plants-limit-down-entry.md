# Unit cases for two missed plants

## Cause

Two planted faults had no unit case that could see them. rollover_past_limit makes the rollover limit's registered room test one short in the cycle after a rollover, and no retry case decided two rollovers in consecutive cycles at the limit. down_kept never lowers the slice's count of engine-down entries in the entry FIFO. Since sweeps wait for a free event-buffer entry (da14d1d), buffer_engine_down no longer sends an engine-down event to the entry FIFO, and no other slice case did, so tests/slice/plant.sh caught 42 of 43.

## Fix

The retry unit testbench gains rollover_limit_next_cycle. One queue holds 15 records and is due again, a second queue is due, and one drop of each decides in consecutive cycles with its drop record read intact. The case needs about 1.1 million drops, so the testbench now runs in about 57 s against 39 s, and run.sh gives it 150 s instead of 110 s.

The slice unit testbench gains down_entry. background_hold keeps g's sweep offered while late copies of four pending flows are offered, and falls four cycles later, so the copies take every buffer slot while the sweep is between S0 and S5. The engine-down event then goes to the entry FIFO. In a second part a pending flow parks a number that starts a wait while the buffer is full, which is a second way to the entry FIFO that the known issue did not name. Each part checks down_second, down_aged after down_event_age and both flags low once the event has left.

```
flow 4600: engine-down event in the entry FIFO, 4 buffered, 1 entries, down_second 1, down_aged 0
down_aged 303 cycles after its S4
limit 16: 16 rollover records, 16 held by the store, 1 due drops right after a rollover
```

## Results

| Check | Before | After |
|---|---|---|
| tests/retry/run.sh | 24 passed, 2 failed (the listed misses) | 25 passed, 2 failed (the same), afc2d30 |
| tests/retry/plant.sh | rollover_past_limit missed, not run in one pass | 19 of 19 caught in one pass, 42 min 53 s beside other runs, afc2d30 |
| tests/slice/run.sh | 39 of 39 | 40 of 40 on 744eb2e, 43 of 43 on a300c08 |
| tests/slice/plant.sh | 42 of 43, down_kept missed (da14d1d) | 43 of 43 in 17 min 37 s on 744eb2e, 47 of 47 in 21 min 8 s on a300c08 |

On the planted copies the new cases fail as follows:

```
rollover_past_limit:  FAIL rollover_limit_next_cycle [roll_limit] (2 errors)   17 rollover records held, limit 16
down_kept:            FAIL down_entry   down_second high with 0 engine-down events in the model's second class
```

a300c08 merges the stored in-order rule of review R36 in the slice RTL and in the testbench model, the release FIFO change and the rows that follow the rewritten class lines. An earlier merge (41a60b5) had the RTL change without the model. There the slice testbench passed 34 of 40 and plant.sh reported 41 of 43, which said little, because every copy failed the six cases that the model did not yet handle. Judged by hand on the other 34 cases, down_kept failed down_entry, background_ignored and half_override failed only the six, and class_young and close_first found no line. On a300c08 all of these are caught.

flow/run_units.sh on a300c08 gave 667 passed and 2 failed in 5 min 21 s, the two failures being the listed retry misses (on 41a60b5, 658 passed and 8 failed in 7 min 50 s with the six slice cases). The retry testbench ran 47 to 51 s of its 150 s beside the other units.

## Not run or not checked

- down_entry depends on a window of a few cycles. Offsets from 2 to 6 cycles work on 41a60b5 and a300c08, and outside it the case fails on its fallback check.
- The entry FIFO's age flag never set and its stamp FIFO never popped were planted by hand and fail down_entry. They are not rows of the table.
- CI, the top-level testbench, synthesis and the service plants were not run.
