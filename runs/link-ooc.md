# Link units out of context

Each unit was synthesized with `synth_ecp5 -nowidelut` (Yosys 0.69, read_slang) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, with per-clock targets a third above each clock: core 120 MHz, transmit 133 MHz, engine capture fabric 267 MHz, credit capture 67 MHz. The script is `tests/link/ooc.sh`. IDDRX1F and ODDRX2F place only next to a pad, so these runs use the fabric stand-ins (`IOLOGIC = 0`). The I/O cells themselves, DELAYG and the pulse-width limit of IDDRX1F are not covered here.

## Results

Post-route figures, seed 1 unless noted.

| Unit | Clock | Target MHz | Achieved MHz | LUT (COMB) | FF | Block RAM | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|---|
| engine_rx | clk | 120 | 171.3 (seed 2: 171.4) | 1015 | 739 | 2 DP16KD | 8 |
| engine_rx | lane_clk | 267 | 342.5 (seed 2: 326.3) | | | | |
| credit_rx | clk | 120 | 158.8 (seed 2: 160.1) | 265 | 277 | 0 | 9 |
| credit_rx | sample_clk | 267 | 377.9 (seed 2: 363.5) | | | | |
| slot_fifo | clk | 120 | 136.0 | 1086 | 313 | 0 | 51 |
| slot_fifo | tx_clk | 133 | 188.0 | | | | |
| event_tx | tx_clk | 133 | 208.2 (seed 2: 188.4) | 514 | 530 | 0 | 0 |
| merge | clk | 120 | 173.1 | 644 | 124 | 0 | 0 |

Synthesis cell counts (LUT4, CCU2C, TRELLIS_FF): engine_rx 751, 69, 739; credit_rx 197, 4, 277; slot_fifo 682, 30, 313; event_tx 500, 4, 530; merge 602, 12, 124. Five receivers, three credit channels and one each of the others come to about 8,100 LUTs and 10 block RAMs.

The longest cross-domain paths, a Gray pointer register to the first flip-flop of its synchronizer, are 1.13 ns (slot_fifo, tx_clk to clk) and 1.11 ns (engine_rx, lane_clk to clk), far below the one-period skew bound of each bus.

## Credit sampler

The credit receiver of release 1.0 captured its lines on the credit clock itself (67 MHz target above). It now samples the credit clock line and the four data lines with IDDRX1F on sample_clk (200 MHz), finds the clock edges in the samples and writes symbol pairs into the crossing FIFO from the sample_clk side. Its fabric paths on sample_clk get the usual third, 267 MHz. The figures in the table above are from that design (credit_rx.sv as of commit c82b4c2), timed by the credit_rx steps of `tests/link/ooc.sh`, run alone, one nextpnr at a time, because the full `flow/ooc.sh` starts every unit at once:

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang <link package files> rtl/link/credit_rx.sv --top credit_rx -G IOLOGIC=0;
          synth_ecp5 -nowidelut -top credit_rx -json credit_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json credit_rx.json --out-of-context --placer static --seed 1|2 \
  --pre-pack credit_rx.py     # clk 120 MHz, sample_clk 267 MHz
```

```
Info: Max frequency for clock 'sample_clk': 377.93 MHz (PASS at 267.02 MHz)
Info: Max frequency for clock        'clk': 158.83 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sample_clk': 363.50 MHz (PASS at 267.02 MHz)
Info: Max frequency for clock        'clk': 160.10 MHz (PASS at 120.00 MHz)
```

| Figure | Release 1.0 | Sampler |
|---|---|---|
| capture clock, target | credit_clk, 67 MHz | sample_clk, 267 MHz |
| capture clock, achieved, seed 1 | 368.5 MHz | 377.9 MHz |
| core clock, achieved, seed 1 | 165.6 MHz | 158.8 MHz |
| LUT (COMB), FF | 252, 237 | 265, 277 |
| longest path between the two clocks | not recorded | 1.14 ns (clk to sample_clk), 1.01 ns (sample_clk to clk) |

The fabric stand-in of the IDDRX1F (`IOLOGIC = 0`) is timed here, not the cells. The three carry registers between the I/O cells and the edge search have no distance to cover out of context, so the paths that cross the die from the clock line in bank 1 to the data lines in bank 4 are timed only in the full place and route (runs/pnr-credit-clocks.md). The other link units were not rerun.

## Runs that failed

The first engine_rx run closed the core clock at 71.5 MHz.

```
Info: Max frequency for clock      'clk': 69.69 MHz (FAIL at 120.00 MHz)
```

The CRC was written as a serial loop with a conditional XOR per bit, and synthesis kept it as a chain 128 levels deep. The CRC is now one balanced XOR tree per check bit, built from the serial form at elaboration. The next limit was the sync search, which ran through the symbol rotation into the frame register in one cycle. The quad stream now runs one word behind the search. The distance to the next alignment to try is kept as a register instead of being computed from two counters, and a restart waits for a cycle without a word so that it needs no add of the word step.

The first merge run closed at 89.5 MHz. The round robin took the last grant modulo five through an adder into a 5:1 multiplexer. It now keeps a mask of the receivers behind the last grant and selects with a one-hot AND-OR.

| Run | Unit, clock | Before MHz | After MHz |
|---|---|---|---|
| CRC as XOR trees | engine_rx, clk | 69.7 | 86.7 |
| search one word ahead | engine_rx, clk | 86.7 | 89.7 |
| search gap as a register | engine_rx, clk | 89.7 | 118.5 |
| eligible mask and restart without word step | engine_rx, clk | 118.5 | 171.3 |
| one-hot round robin | merge, clk | 89.5 | 173.1 |

## Not checked

- The I/O cells in place: IDDRX1F and ODDRX2F at their pads, DELAYG behind ODDRX2F, and the edge clock and CLKDIVF connection. These wait for the placed top level.
- Hold time, which nextpnr does not report out of context.
- The IDDRX1F pulse width, checked by hand in the link design notes with an assumed 45/55 duty cycle.
- slot_fifo has the smallest margin, 136.0 MHz against 120 MHz on the core side. Only seed 1 was run for it.

# Engine receiver with training

The receiver of commit f078565, with DELAYF, bit slip, lane checks and `link_train`, synthesized and placed as in `tests/link/ooc.sh` (engine_rx only, `IOLOGIC = 0`, seeds 1 and 2, core 120 MHz and `lane_clk` 267 MHz). The fabric stand-in has no DELAYF, so the delay cells are not in these runs.

| Run | Seed | Core MHz | lane_clk MHz | lane_clk to core (ns) | Logic cells | FF |
|---|---|---|---|---|---|---|
| before training (above) | 1 | 171.3 | 342.5 | 1.11 | 1015 | 739 |
| first run with training | 1 | 154.2 | 261.2 (FAIL) | 4.47 | | |
| first run with training | 2 | 155.2 | 257.0 (FAIL) | 5.31 | | |
| f078565 | 1 | 151.7 | 325.5 | 1.16 | 1536 | 1043 |
| f078565 | 2 | 155.4 | 335.0 | 1.17 | 1536 | 1043 |

The first run, on the working tree before f078565, failed the capture clock on both seeds.

```
ERROR: Max frequency for clock 'lane_clk': 261.23 MHz (FAIL at 267.02 MHz)
Info: Max delay posedge lane_clk -> posedge clk     : 5.31 ns
```

The lane check decoded its pattern position, compared the pair and set its error flag in one cycle, five LUT levels from the position register to the flag. The match and the marker are now registered first, and the flags follow a cycle later. The longest path from `lane_clk` into the core, 5.31 ns on seed 2, ran from the phase snapshot through the scan compare into the slip registers, above the 5 ns that flow/crossings.py allows between these clocks. The core now copies the snapshot into its own registers when the handshake completes and scans the copy, so the crossing is one flip-flop to flip-flop route.

## Packing on the pins

`make synth` and `make pack` of router_top at f078565 with constraints/router.lpf, which this change leaves untouched (no line differs from ba6b6e7). Synthesis took 4 min 55 s and gives 20 DELAYF and 32 IDDRX1F (20 engine lanes, 12 credit lines). We wrote the packed netlist with `nextpnr-ecp5 --pack-only --write` and read the I/O logic cell of each engine data pin. On all 20 lanes one IOLOGIC cell at the pin's site holds both the delay (LOADN and MOVE connected, DEL_VALUE 0) and the capture (MODE IDDRX1_ODDRX1).

```
eng_data[0] X126/Y50/IOLOGICA IOLOGIC mode IDDRX1_ODDRX1 delay 0 loadn True move True ok
eng_data[19] X0/Y20/IOLOGICC IOLOGIC mode IDDRX1_ODDRX1 delay 0 loadn True move True ok
20 of 20 lanes with delay and capture in one I/O cell
```

| Figure | Release 1.0 | f078565 |
|---|---|---|
| LUT4 | 51,466 | 54,056 |
| CCU2C | 4,046 | 4,246 |
| TRELLIS_FF | 35,066 | 37,074 |
| logic cells after packing | 73,566 (88.0%) | 76,720 (91.7%) |
| DP16KD | 197 | 197 |

The release figure of logic cells is from its placed design, ours from packing only.

## Not checked

- Place and route of the whole design with the delay cells, so no routed figure of the DELAYF control nets or of the full-design timing. The logic growth of 3,154 cells is about four times the plan's estimate.
- The DELAYF tap of 25 ps and its settling time after a MOVE pulse are assumed. The check starts 10 core cycles after the pulse.
- Hold time, as before.

## Registered lane status and merge ready

On e95fc36 the training logic registers its lane status outputs and its window centre, and the merge pops a granted head one cycle later from a flip-flop. tests/link/ooc.sh on that tree, seeds 1 and 2:

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| engine_rx | clk | 120 | 146.78 | 156.20 |
| engine_rx | lane_clk | 267 | 333.56 | 320.31 |
| merge | clk | 120 | 188.71 | not run |

The receiver's core clock is 4.9 MHz lower on seed 1 and 0.8 MHz higher on seed 2 than before the change, both a fifth above the target. In the full design the change removed the training paths that the host's status read had stretched across the die (runs/release-1.1.md).

## Start registers of the lane checkers

The 780090d release run missed engine 0's lane clock on seeds 1 and 4 (184.43 and 195.50 MHz) at the clock enables of the lane checkers' flags. The clear was formed once, as clear_level against clear_last, and reached the enable LUTs and the data inputs of the flags in all four checkers, so the same two flip-flops pulled the four checkers together and each enable path started at one of them.

```
seed 1: clear_level -> clear_last (1.81 ns) -> g_check[2].check.match_seen (2.49 ns) -> passing CE, 5.42 ns
seed 4: g_check[1].check.marker_seen -> passing CE, routes of 1.81 and 2.73 ns
```

On 262c44d each `train_check` registers the clear in a start flip-flop of its own, with keep so that synthesis does not merge the four. The enables of `seen` and `error` are now one LUT4 of the checker's start, marker_seen, match_seen and seen flip-flops, which is as short as these flags allow, and the compare of clear_level and clear_last ends at the four start flip-flops. A check begins one lane_clk cycle later. The link specification's check arithmetic (Training, Pattern check) now counts up to 5 cycles for the clear, 338 ns of the 400 ns that the core waits, so every passing tap still shows two whole periods.

The commands of `tests/link/ooc.sh` for engine_rx alone, seeds 1 and 2 side by side, on 604f865 and on f535445 (whose link files are those of 262c44d):

| Tree | Seed | lane_clk MHz (267) | clk MHz (120) | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 604f865 | 1 | 306.75 | 159.77 | 1,249 | 123 | 1,257 |
| 604f865 | 2 | 320.20 | 163.64 | | | |
| 262c44d | 1 | 328.30 | 157.46 | 1,245 | 123 | 1,261 |
| 262c44d | 2 | 288.43 | 158.73 | | | |

Out of context the clear was never the worst lane_clk path. Both trees end on the pattern position of one checker, through the pair decode into match_seen or through the position counter's carry:

```
604f865 seed 1: g_check[1].check.pair -> match_seen.DI, 1.12 ns logic, 2.14 ns routing
604f865 seed 2: g_check[2].check.pair -> match_seen.DI, 1.12 ns logic, 2.01 ns routing
262c44d seed 1: g_check[3].check.pair -> pair.DI (carry), 1.26 ns logic, 1.79 ns routing
262c44d seed 2: g_check[2].check.pair -> match_seen.DI, 1.12 ns logic, 2.35 ns routing
```

Seed 2 lost 31.77 MHz on that untouched path, 2.35 ns of routing against 2.01 ns, and still has 8% above the target. We reran the same routes with `--detailed-timing-report`, which gives the route delay into every flip-flop input but not into LUT inputs, and read the clear and the flag enables:

| Tree | Seed | The compare's net ends at | Its longest route | Longest route into a flag enable |
|---|---|---|---|---|
| 604f865 | 1 | the data inputs of the 8 flags | 1.87 ns | 2.34 ns |
| 604f865 | 2 | the data inputs of the 8 flags | 2.18 ns | 2.70 ns |
| 262c44d | 1 | the 4 start flip-flops | 2.04 ns | 1.89 ns |
| 262c44d | 2 | the 4 start flip-flops | 1.89 ns | 1.90 ns |

The core clock moved by 2.31 and 4.91 MHz down on seeds 1 and 2, on paths of the completion FIFO and the training sequence that the change does not touch.

Tests of the change:

- tests/link/run.sh: 33 passed, 0 failed on f535445 and on 604f865. Every run log is the same on both trees apart from the simulator's wall time, so the later start of a check moved no training result, slip or centre in the unit benches (longest training 78.814 us on seed 1 in both).
- tests/link/mutants.sh narrow_window slip_reversed eye_no_clear: 3 caught, 0 missed. No row plants on a line that the change moved or rewrote.
- tests/top/run.sh with JOBS=4 on 99dc502: loss_of_clock_rejoin, link_train_sweep, link_retrain_crc, crc_error, link_jobs_after_training, r18_engine_fail_runs, retry_drop_wide, build_identity and the 28 planted faults, 36 passed, 0 failed. The logs of the first seven are the same as on 604f865 apart from the wall time and the build version.

Not run: the whole router, so the lane clocks with real I/O cells and the release run's placement are not judged here.
