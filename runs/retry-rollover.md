# Retry rollover records

## Cause

The retry store counted the drops of one overflow in the 20 bits of its tail record (dcount) and stopped at 2^20 - 1. One flow sending 1,100,000 numbers at 55.6 M/s to a queue with credit limit 16 and backlog limit 20, held for 19.8 ms and then released, left 51,389 numbers in no F6. The scheduler unit cases held_past_cap (3,965 unaccounted) and held_slow_markers (1,000) were listed misses for the same cause. The records fill their block RAMs and none of the device's 208 is free, so the count could not be made wider.

## Fix

A drop that finds the count at 65,535 or more writes a rollover record where a push would store: an F6 of 65,535 named by the overflow's first drop, appended to the queue's list. The count loses 65,535, and the present drop becomes the first drop of the rest. The record is answered with pop_weight 0, so the scheduler keeps one backlog entry per overflow. The push lane reads the drop record on the port that writes it, a fourth head bit in LUT RAM (split) stops rollovers once a marker of 65,535 has left at drain, and the tail, head and pool words use their spare bits. Review T18 is the case that split closes. Review T19, a rollover record lost in an SRAM reset or read back uncorrectable, is open.

The first form met 120 MHz out of context on one seed of four. Its paths ran from the head bits through a five-input OR of dchunks, and from the tail block RAM through the due test of the count. split became a field of the head record, and the due flag a field of the tail record, set by the decision that counts the drop.

```
c610a22 seed 2  pop_head5[0] -> push_hb (OR of dchunks) -> push decision -> pool_count   2.19 ns logic, 7.05 ns routing
b389f9d seed 1  tail_push DOB15 (4.26 ns) -> due test -> push_roll_older                  5.16 ns logic (BRAM included)
5190854 seed 4  push_hist[1] -> push_hb_older -> push_ovf -> push decision -> pool_count  1.84 ns logic, 6.56 ns routing
```

## Results

Out of context (tests/retry/ooc.sh, four seeds side by side), in MHz against 120 (clk) and 178 (sram_clk):

| Tree | clk seeds 1 to 4 | sram_clk seeds 1 to 4 |
|---|---|---|
| 07bf8ad, before | 118.69, 123.21, 121.32, 123.85 | 199.84, 191.17, 189.83, 196.89 |
| c610a22, first form | 116.17, 108.17, 115.46, 125.85 | 181.42, 198.45, 170.88, 164.83 |
| b389f9d, split in the head record | 117.12, 111.43, 117.01, 125.50 | 171.03, 187.27, 180.41, 172.03 |
| 5190854, due flag in the tail record | 121.02, 119.46, 120.09, 119.03 | 206.19, 216.64, 197.71, 190.29 |

The store with the rollover records (flow/growth.sh, 5190854 against 07bf8ad), and the whole design packed with the build commit constant at zero in both trees (make pack on an exported tree):

| Figure | 07bf8ad | 5190854 |
|---|---|---|
| retry_store LUT4 | 6,318 | 6,370 (+0.8%) |
| retry_store CCU2C | 300 | 310 |
| retry_store flip-flops | 4,292 | 4,357 (+1.5%) |
| retry_store DP16KD | 19 | 19 |
| TRELLIS_COMB, packed router | 83,444 (99.8%) | 83,415 (99.7%) |
| TRELLIS_FF, packed router | 41,601 | 41,666 |

No other unit changed. b389f9d packed into 83,243 cells, so synthesis moves the figure by some 200 cells either way. CI packed 2ac7f53 with its own commit constant into 83,541 cells (99.9%).

| Check | Before | After |
|---|---|---|
| scheduler unit held_past_cap | 3,965 unaccounted (listed) | 0, both builds |
| scheduler unit held_slow_markers | 1,000 unaccounted (listed) | 0, both builds |
| tests/sched/run.sh | 56 passed, 4 failed (listed) | 60 passed, 0 failed |
| tests/retry/run.sh | 18 passed, 2 failed (listed) | 20 passed, 2 failed (the same listed misses) |
| tests/retry/fourstate.sh | 6 passed | 6 passed |
| top retry_drop_wide | 70,000 arrivals, 36 delivered, 69,964 drops in 2 F6, 0 unaccounted | the same figures (2ac7f53). By the rule the first F6, of 65,535, is now a rollover record written during the hold |
| tests/retry/plant.sh | every plant counted as caught, the two listed misses failing on every copy | 15 of 15 caught by a test other than the listed misses or a stopped run (2ac7f53, 24 min 29 s) |
| CI (make ci) | 900 passed, 6 known (d9cd1de) | 908 passed, 0 failed, 2 known (2ac7f53, 23 min 31 s beside the plant run) |

```
figure arrivals 70000
figure retry_drop_events 2
figure retry_drop_widest 65535
figure unaccounted 0
slow markers: 1049592 offered, 17 delivered, 1049575 in drop markers, 0 not accounted for
held for 1052576: 1052576 offered, 36 delivered, 1052540 in drop markers, 0 not accounted for
rollovers after 131,100 drops: 131200 drops in 3 markers, 2 rollover records, 2 named late
drop record read given way: 1 rollover records, 1 of them waited
```

tests/sched/mutate.sh was run for its eight drop and marker plants only (drop_returns_ignored to recheck_takes_credit), and all eight were caught.

## Not run

- The 1,100,000-number input on the whole router. retry_drop_wide stops at 70,000 arrivals.
- An SRAM reset or an uncorrectable read of a rollover record (review T19), which the testbenches do not make.
- The whole of tests/sched/mutate.sh, CI from a clean clone, place and route of the router and hold out of context.
