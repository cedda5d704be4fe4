# Eighth place and route: the core clock met

Two netlists, each on seeds 1 and 2 side by side with `flow/pnr.sh` (`--placer static`, no allow-fail option), on a machine shared with the unit, simulation and out-of-context runs of other work:

- run 8: 27879be with the merger's grant and round-robin mask written as prefix ORs (the RTL of that change in 2236262), without the slice's S6 table write;
- run 8b: 2236262, the same merger and the pending table written in S6.

| Clock | Target | 7, seed 1 | 7, seed 2 | 8, seed 1 | 8, seed 2 | 8b, seed 1 | 8b, seed 2 |
|---|---|---|---|---|---|---|---|
| core (clk) | 90 MHz | 85.95 | 83.71 | 94.98, met | 97.00, met | 97.30, met | 93.45, met |
| transmit (tx_clk) | 100 MHz | 153.5 | 153.5 | 160.9 | 158.0 | 156.1 | 158.1 |
| SRAM (sram_core_clk) | 133.3 MHz | 197.8 | 199.2 | 175.9 | 184.4 | 145.4 | 144.2 |
| oscillator | 100 MHz | 145.0 | 111.2 | 140.7 | 109.0 | 137.1 | 142.7 |
| QSPI SCK | 50 MHz | | | 204.4 | 202.7 | 204.6 | 194.6 |
| engine and credit clocks, lowest | 200 and 50 MHz | | | 218.8 | 232.8 | 272.9 | 214.5 |
| run time | | 3,001 s | 3,031 s | 2,412 s | 2,606 s | 2,441 s | 2,432 s |

Every clock is met on all four runs, with no hold violation, and flow/crossings.py passes 39 of 39 crossings on each. The placer's own estimate of the core rose from 66 and 68 MHz in run 7 to 75 to 78 MHz, because the merge end no longer has a carry chain between the receivers' valid flip-flops and their head enables.

From this run on flow/pnr.sh writes an SDF file, and flow/path_rank.py ranks every core endpoint from it. Its recomputed arrivals match nextpnr's at all 95,862 endpoints of run 8 to within 1 ps. No endpoint fails at 90 MHz. At 100 MHz:

| Group | 8, seed 1 | 8, seed 2 | 8b, seed 1 | 8b, seed 2 |
|---|---|---|---|---|
| retry | 55, -0.53 | 5, -0.31 | 5, -0.27 | |
| slots_end.g_out[1].recv | | | 5, -0.28 | 123, -0.70 |
| slots | | | | 17, -0.47 |
| g_slice[1].slice | | 1, -0.10 | 1, -0.00 | 3, -0.24 |
| g_slice[1].slice.flow_table | | | | 2, -0.11 |
| g_group[1].scheduler.u_send | 1, -0.11 | | | |

```
run 8, seed 1:  10.53 ns, 2.02 logic, 8.51 routing, 10 levels: retry.slow_valid_TRELLIS_FF_Q_31 -> retry.pop_event_TRELLIS_FF_Q_123
run 8b, seed 2: 10.70 ns, 2.70 logic, 8.00 routing, 12 levels: slots.turn_TRELLIS_FF_Q_1 -> slots_end.g_out[1].recv.store_any_TRELLIS_FF_Q
```

The core's margin is 3.5 to 7.3 MHz. The next limits are the retry store's slow-memory read into pop_event, and the slot FIFO's round-robin grant through a carry chain (the waiting count compare) into the outbound relays' ready. Neither was changed for this run.

Run 8b's SRAM clock fell to 145 and 144 MHz from 176 and 184 MHz in run 8, with the worst path inside the SRAM sequencer (can_write or can_read into the write data registers, 8 levels, 5.2 ns of routing) on both seeds. The slice change does not touch the retry store, so this is placement, and the target (133.3 MHz) is still met by 8%.

Not run here: seeds 3 and 4, which the release run makes on its own commit, and the scheduler change of 7b573ff, which came after these netlists.
