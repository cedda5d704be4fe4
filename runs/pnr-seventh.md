# Seventh place and route: relay heads loaded locally

The netlist of 27879be (the present units with the relay head change) and its floorplan hook, `flow/pnr.sh` on seeds 1 and 2 side by side, `--placer static`, no allow-fail option, on a machine shared with unit and simulation runs.

Two changes came from the sixth run. The relay's head now loads whenever it is free and its FIFO or the producer has a word, so its clock enable comes from local flip-flops and the producer's valid, not from the sender's open flip-flop. The floorplan hook moves every untied logic cell whose loads all lie in one other region to that region (80 cells). In the sixth run the receiving end's load logic of engine 4's relay had been named after the sender's open net, given the sender's region and placed 36 tiles from its loads.

| Clock | Target | Sixth, seed 1 | Sixth, seed 2 | Seventh, seed 1 | Seventh, seed 2 |
|---|---|---|---|---|---|
| core (clk) | 90 MHz | 84.8 MHz | 75.2 MHz | 85.95 MHz, missed | 83.71 MHz, missed |
| transmit (tx_clk) | 100 MHz | 151.8 MHz | 161.7 MHz | 153.5 MHz | 153.5 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 204.5 MHz | 199.6 MHz | 197.8 MHz | 199.2 MHz |
| oscillator | 100 MHz | 115.4 MHz | 114.5 MHz | 145.0 MHz | 111.2 MHz |
| run time | | 2,650 s | 2,666 s | 3,001 s | 3,031 s |

Both seeds have no hold violation and pass 39 of 39 crossings. No engine-4 relay cell now lies outside its region. flow/path_rank.py on the routed reports (route delays estimated from the placement, this netlist had no SDF file) gives the failing endpoints:

| Group | 90 MHz, seed 1 | 90 MHz, seed 2 | 100 MHz, seed 1 | 100 MHz, seed 2 |
|---|---|---|---|---|
| merge_end.g_cpl[3].recv | 55, -0.52 | 117, -0.84 | 121, -1.64 | 121, -1.95 |
| merge_end.g_cpl[4].recv | 3, -0.31 | | 121, -1.42 | 117, -0.82 |
| slots_end.g_out[0].recv | | | | 128, -0.74 |
| slots | | | | 58, -0.54 |
| g_slice[1].slice | | | 1, -0.04 | 17, -0.47 |
| g_slice[1].slice.flow_table | | | 2, -0.46 | 1, -0.11 |
| retry | | | 18, -0.44 | 6, -0.26 |
| g_group[2].scheduler | | | | 1, -0.44 |
| 6 more groups | | | ≥ -0.32 | ≥ -0.32 |
| Total | 58 in 2 groups | 117 in 1 group | 268 in 9 groups | 507 in 13 groups |

Only the merge end fails at 90 MHz. Its path runs 13 to 14 logic levels from one receiver's valid or flow bit through the merger's grant, which synthesis built as a carry chain from `bits & (~bits + 1)`, into another receiver's ready and its head enable and store count:

```
path posedge $glbnet$clk -> posedge $glbnet$clk: 11.64 ns, 3.02 logic, 8.61 routing, 14 levels:
  merge_end.g_cpl[4].recv.out_valid_TRELLIS_FF_Q -> merge_end.g_cpl[3].recv.store_any_TRELLIS_FF_Q
path posedge $glbnet$clk -> posedge $glbnet$clk: 11.95 ns, 2.84 logic, 9.10 routing, 13 levels:
  merge_end.g_cpl[4].recv.out_data_TRELLIS_FF_Q_40 -> merge_end.g_cpl[3].recv.out_data_TRELLIS_FF_Q_12
```

The fix for the next run writes the merger's lowest-request select and its round-robin mask as prefix ORs, so that no carry chain sits between the receivers' valid flip-flops and their head enables. The slice's same-flow loop, which limited the fifth run, now has at least 0.5 ns of slack at 90 MHz on both seeds.

## Router2 with timing-driven rip-up

Routing is 70 to 75% of the core's worst paths, and nextpnr's default router1 has no timing-driven rip-up, so a third run on seed 1 used `--router router2 --tmg-ripup --threads 2` on the same placement settings. Router2 reached 831 overused wires at iteration 40 and then diverged (2,255 overused wires and 3,677 timing failures at iteration 68, after about 50 minutes), and the run was stopped. The flow keeps router1.
