# Retry rollover limit and injection skip

## Cause

Review R37 showed that rollover records could fill the spill pool and then the SRAM. A queue held at its backlog limit while it takes 27.8 M/s writes a rollover record every 65,535 drops, and new blocks came from the pool first, so after about 2.4 s its records held all 64 pool blocks and a hot queue could no longer drain on chip. Nothing bounded the records in the SRAM either. Review R38 showed that ECC_INJECT could flip a rollover record, which makes the open fault T19 on demand, and R39 that Router events named only a full store as the cause of a marker of 65,535 at drain.

## Fix

We first gave a rollover record only an SRAM slot, in the tail block if it was an SRAM block or in a new SRAM block. The unit tests failed on it: rollover_1100000 left 51,415 drops unaccounted, because its 10 stored events leave a pool tail with six free slots and no rollover could be written behind it. A list moves to its next block only from the last slot of a full block, so a record cannot follow a part-filled pool tail in a new block without changing the pop lane's block crossing. A rollover record now takes a free slot of the tail block in either tier, or a new SRAM block, and never a new pool block. One counter (roll_count) caps the records held over all queues at ROLL_LIMIT = 4,096, derived in Retry store (Overflow). The injection passes over a record staged as a rollover record and stays armed.

That form chose the pool or an SRAM block for the pop lane's append and activation outcomes with the overflow test. Out of context it put a path from the push lane's head bits through push_ovf into the pop heads:

```
a1440d8 seed 1  push_hb_pick -> push_hb_older -> push_ovf -> link_now -> push_new_blk -> pop_next (5 LUTs) -> pop_head5   98.03 MHz
```

The pop lane is now offered the block of an ordinary push again. A rollover that needs a block waits while a pop of its queue decides beside it and a pool block is free, and the pool take leaves the rollover terms out. The longest clk paths still run from the head bits through the rollover decision, into the drop record view of the pop lane and the pool count:

```
5b86f72 seed 1  push_hb_pick -> roll_room/push_ovf terms -> stash_any/roll_beside_pop terms -> push_now -> pick_drop -> pop_d_new
5b86f72 seed 4  push_hb_pick -> pop_sel -> roll_beside_pop/stash_any terms -> push_now -> pick_drop -> pop_d_new
```

## Results

tests/retry/ooc.sh, four seeds side by side, in MHz against 120 (clk) and 178 (sram_clk):

| Tree | clk seeds 1 to 4 | sram_clk seeds 1 to 4 |
|---|---|---|
| 6a5a0b7, before | 119.50, 121.27, 121.34, 118.41 | 188.32, 199.48, 196.73, 207.64 |
| a1440d8, block choice in the pop lane | 98.03, 109.12, 104.40, 97.81 | 207.77, 195.05, 194.86, 195.96 |
| 5b86f72 | 112.03, 109.30, 108.15, 102.07 | 205.93, 197.28, 211.19, 207.86 |

The whole design packed (make pack), with the build commit constant at zero for 6a5a0b7 (an exported tree) and at the commit for the others:

| Figure | 6a5a0b7 | a1440d8 | 5b86f72 |
|---|---|---|---|
| TRELLIS_COMB | 80,839 (96.7%) | 81,077 (96.9%) | 80,987 (96.8%) |
| TRELLIS_FF | 42,139 | 42,155 | 42,156 |
| DP16KD | 208 of 208 | 208 of 208 | 208 of 208 |

| Check | 6a5a0b7 | 5b86f72 |
|---|---|---|
| tests/retry/run.sh | 21 passed, 2 failed (the listed misses) | 24 passed, 2 failed (the same) |
| new retry testbench on the 6a5a0b7 store | | 17 passed, 9 failed: roll_pool in the split-marker, rollover_1100000, rollover records, drained-list, rollover_pool_tail and rollover_limit cases, roll_limit in rollover_limit, inject_roll in inject_skips_rollover, and the two listed misses |
| tests/retry/fourstate.sh | 6 passed | 6 passed |
| tests/sched/run.sh | 64 passed, 0 failed | 64 passed, 0 failed |
| top retry_drop_wide | 70,000 arrivals, 36 delivered, 69,964 drops in 2 F6, widest 65,535, 0 unaccounted | the same figures |
| top ecc_inject, ecc_resets | pass | pass |
| tests/retry/plant.sh | 15 of 15 caught (2ac7f53) | not run in one pass. 14 of the 19 run in parts and 13 caught: the seven plants from op_ahead to tail_new_list, rollover_after_split, rollover_pool_weight, rollover_sram_weight, rollover_takes_pool, rollover_count_kept and inject_rollover. rollover_past_limit missed (24 passed, 2 failed). rollover_read_gave_way, rollover_count, rollover_due_from_ram and the two beside plants not run |

```
limit 16: 16 rollover records, 16 held by the store
1114115 drops in 19 markers, 17 of them of 65,535
tail of 10 pool events: 1 rollover records, 0 SRAM words written, 0 pool blocks taken
tail of 16 pool events: 1 rollover records, 2 SRAM words written, 0 pool blocks taken
```

The bad-input run used the testbench of a1440d8, before the drained-list case took a full pool in its second round.

## Not run or not met

- The store misses its out-of-context clk target of 120 MHz on all four seeds (102.07 to 112.03 MHz), where it met it on two of four before. The router's core clock is 90 MHz. No place and route of the whole router was run.
- rollover_after_split and rollover_sram_weight named lines that the limit rewrote and were first reported as not found. They now follow the lines and are caught.
- The plant rollover_past_limit is missed. It makes the room test one short only in the cycle after a rollover, and no unit case makes two rollovers in consecutive cycles at the limit, so tests/retry/plant.sh fails on it. The first forms of it and of rollover_count_kept did not lint, because they left a signal unused.
- A drain of a list inside the delay of a rollover (R39) and a rollover that waits beside a pop with a pool block free have no test of their own.
- ROLL_LIMIT is 16 in the unit testbench. The limit of 4,096 is reached in no simulation, and no top-level test reaches a rollover limit.
- flow/growth.sh, CI and the release runs were not run.
