# Device fill of the release 3.0 features

The first whole-design synthesis with every bring-up and field service feature (d5ac479) took 59,183 LUT4, 5,120 CCU2C, 42,833 flip-flops and 206 DP16KD. nextpnr packed it into 84,935 logic cells (TRELLIS_COMB) of the device's 83,640, 101.5%, against 81,006 (96.8%) for release 2.1. `make pack` passed all the same, because the pack-only run reports the table and exits 0. All four seeds of the place and route then stayed in the static placer's strict legaliser with 15% of the logic cells overlapping after 35 minutes, and were stopped.

```
Info: 	          TRELLIS_FF:   42695/  83640    51%
Info: 	        TRELLIS_COMB:   84935/  83640   101%
Info: 	        TRELLIS_RAMW:    1843/  10455    17%
Info: Strict legalising 82458 cells...
```

## Cause

The features were sized at 2,150 LUT4 and 2,125 flip-flops (Bring-up and field service, Size). flow/growth.sh of 19c915e against d5ac479 measured the units:

| Unit | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|
| engine receiver, one of five | 1,120 to 1,435 (+28.1%) | 1,199 to 1,593 (+32.9%) | 2 to 2 |
| retry store | 5,598 to 6,203 (+10.8%) | 3,836 to 4,268 (+11.3%) | 18 to 19 |
| event transmitter | 487 to 648 (+33.1%) | 517 to 938 (+81.4%) | 0 |
| register bus | 3,212 to 3,894 (+21.2%) | 2,637 to 3,130 (+18.7%) | 8 |
| others | unchanged | unchanged | unchanged |

The eye scan took most of it: a checker with a 17-bit count on the lane clock for each of the 20 lanes, a snapshot copy of every count on both sides of the crossing, and 20 count registers with their read multiplexer in the register bus, about 2,300 logic cells in all.

## Fixes

- A pack that needs more of a resource than the device has now fails `make pack` (flow/check_fill.py), so CI catches it. The check fails on the 101% table kept in tests/cases/pack_fill_over.log.
- Only one link can be in test mode, so the 20 lane checkers became one set of four in the core (rtl/link/link_prbs.sv), fed with the words of the link under test from its crossing FIFO. LANE_ERRORS reads the counts of the last link put into test. The synthesis fell to 58,568 LUT4, 4,814 CCU2C and 41,136 flip-flops, and the pack to 83,416 logic cells, 99.7%.
- Synthesis without -nowidelut was tried once on the same RTL and packed into 87,315 logic cells (104%), so the option stays.

| Tree | LUT4 | CCU2C | Flip-flops | Logic cells after packing |
|---|---|---|---|---|
| release 2.1 (19c915e) | 56,252 | 4,766 | 39,262 | 81,006 (96.8%) |
| all features, lane checkers (d5ac479) | 59,183 | 5,120 | 42,833 | 84,935 (101.5%) |
| shared checker (03ba502) | 58,568 | 4,814 | 41,136 | 83,416 (99.7%) |

## Still open

At 99.7% the design still leaves about 2,000 fewer free logic cells than release 2.1, whose four seeds placed and met timing. Seeds 1 and 2 of the shared-checker tree were started (below). The next cuts would be the march engine's read record and its copies of the results, the twelve transmitter generators (one per link would do for a self-synchronizing checker), the core copies of the march results and MARCH_LAST, and the register bus's wide read multiplexer.

## Place and route at 99.7%

Seeds 1 and 2 of 03ba502 ran with `flow/pnr.sh`, beside CI and the test runs. Unlike the 101.5% tree, both legalised and finished placement after about 20 minutes. The estimates before routing were close to those of release 2.1, whose routes then met every clock (core 71.82 and 69.92 MHz estimated here, against 72.07 and 70.57 MHz for seeds 1 and 2 of 19c915e). The router was still working when the runs had to stop, after about 58 minutes of routing:

```
seed 1: Info:    1032000 |   347963     679517 |  529   471 |     21734|      11.42    3362.89|
seed 2: Info:    1068000 |   363110     700089 |  402   560 |     16644|       9.44    3549.76|
```

The fourth column, the overused wires, fell from about 94,000 and 77,000 after 16 minutes to 21,734 and 16,644. Release 2.1's routes finished within the 55 minutes of a whole release run. So it is not known whether the tree routes, or whether it meets timing, and no crossing, global sink or hold figure exists for it.

## CI over the device, and the waiting maps in block RAM

CI of d1c402e failed its pack step: that synthesis, with its own BUILD_COMMIT constant, packed into 83,784 logic cells (100.2%), so the margin left at 99.7% was within the run-to-run spread of the mapping.

A synthesis that kept the hierarchy of the memories before mapping showed where the LUT RAM went. Of the 1,843 TRELLIS_DPR16X4, 512 were the two copies of each slice's waiting map (128 x 64), each with a 64-bit read multiplexer, and after packing a DPR16X4 takes six logic cells. The pipeline copy has a registered read and an output register, the same timing as the slice's block RAM tables, so it can move to two PDPW16KD without a change of behaviour. The walker's copy is used in the cycle after its read and stays in LUT RAM. The two free block RAMs and the two of the host's 64 x 48 counter totals, now in 48 DPR16X4, give the four that the two pipeline copies need.

| Tree | LUT4 | CCU2C | Flip-flops | DP16KD | DPR16X4 | Logic cells after packing |
|---|---|---|---|---|---|---|
| d1c402e, CI | 58,460 | 4,952 | 41,137 | 206 | 1,843 | 83,784 (100.2%) |
| 50aee02, release run | 57,637 | 4,934 | 41,055 | 208 | 1,635 | |
| 50aee02, CI | | | | 208 | 1,635 | 81,657 (97.6%) |

flow/growth.sh of 19c915e against 50aee02 gives the slice 8,559 LUT4 (-4.0%) and 67 DP16KD (+3.1%), and the register bus 3,726 LUT4 (+16.0%) and 6 DP16KD. The other units are as above.

The slice out of context (tests/slice/ooc.sh, 50aee02) reaches 108.30 and 108.84 MHz on seeds 1 and 2 against 120 MHz, and 106.99 and 110.12 MHz before (run 48 of runs/slice-ooc.md). Both seeds end in the same-flow loop, as before, not at the map.

Every block RAM of the device is now used, so the twelve that exact ANY positions would need (R21) are further away.
