# Link units out of context

Each unit was synthesized with `synth_ecp5 -nowidelut` (Yosys 0.69, read_slang) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`, with per-clock targets a third above each clock: core 120 MHz, transmit 133 MHz, engine capture fabric 267 MHz, credit capture 67 MHz. The script is `tests/link/ooc.sh`. IDDRX1F and ODDRX2F place only next to a pad, so these runs use the fabric stand-ins (`IOLOGIC = 0`). The I/O cells themselves, DELAYG and the pulse-width limit of IDDRX1F are not covered here.

## Results

Post-route figures, seed 1 unless noted.

| Unit | Clock | Target MHz | Achieved MHz | LUT (COMB) | FF | Block RAM | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|---|
| engine_rx | clk | 120 | 171.3 (seed 2: 171.4) | 1015 | 739 | 2 DP16KD | 8 |
| engine_rx | lane_clk | 267 | 342.5 (seed 2: 326.3) | | | | |
| credit_rx | clk | 120 | 165.6 | 252 | 237 | 0 | 9 |
| credit_rx | credit_clk | 67 | 368.5 | | | | |
| slot_fifo | clk | 120 | 136.0 | 1086 | 313 | 0 | 51 |
| slot_fifo | tx_clk | 133 | 188.0 | | | | |
| event_tx | tx_clk | 133 | 208.2 (seed 2: 188.4) | 514 | 530 | 0 | 0 |
| merge | clk | 120 | 173.1 | 644 | 124 | 0 | 0 |

Synthesis cell counts (LUT4, CCU2C, TRELLIS_FF): engine_rx 751, 69, 739; credit_rx 184, 4, 237; slot_fifo 682, 30, 313; event_tx 500, 4, 530; merge 602, 12, 124. Five receivers, three credit channels and one each of the others come to about 8,100 LUTs and 10 block RAMs.

The longest cross-domain paths, a Gray pointer register to the first flip-flop of its synchronizer, are 1.13 ns (slot_fifo, tx_clk to clk) and 1.11 ns (engine_rx, lane_clk to clk), far below the one-period skew bound of each bus.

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
