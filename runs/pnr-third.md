# Third full place and route

The first place and route of a committed tree (60503f1), after the register slices between every engine receiver and the merge. Seeds 1 and 2 ran side by side with `--placer static` and `--timing-allow-fail` to get figures.

| Clock | Target | Seed 1 |
|---|---|---|
| core (clk) | 90 MHz | 71.2 MHz, missed |
| transmit (tx_clk) | 100 MHz | 160.9 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 204.9 MHz |
| oscillator | 100 MHz | 134.3 MHz |
| engine capture, five | 200 MHz | 314 to 379 MHz |
| credit capture, three | 50 MHz | 283 to 369 MHz |
| QSPI SCK | 50 MHz | 196.1 MHz |

Seed 1 took 2,283 s, reported no hold violation, and passed flow/crossings.py on all 40 clock pairs. 78.0% of the logic cells and 193 of 208 block RAMs are used. Seed 2 was still routing, with about 130,000 overused wires after 1,600 s, when this record was written; it is not counted.

runs/placement.png is the placement of seed 1.

## Cause

The receiver-to-merge path is gone. The new worst path, 14.05 ns with 11.85 ns of routing, starts at the core reset flop in the reset controller and runs through the scheduler's reset-gated input logic into its event register. One reset net reaches every unit across the die, and several units use it in their ready and accept logic, not only as a flop reset.

## Fix

Every unit now takes its own registered copy of the core reset, kept apart in synthesis, all with the same one-cycle delay (commit b07c81d). The top-level reset tests pass on the changed tree. The slice, scheduler and retry store still miss their out-of-context targets (97.5 to 115 MHz against 120 MHz), so the core clock is not expected to reach 90 MHz with margin in the full design even with the reset cut.

## Seed 2 of the same tree

Seed 2 had not converged after 4,000 s of routing (about 14,000 overused wires and no longer falling), so it was stopped with the session and gives no figure. Seed 1 routed in a third of that time; the congestion is seed dependent and worth watching as the design fills.

## Fourth run, commit b07c81d

After the per-unit reset copies, seed 1, `--timing-allow-fail`, 2,183 s:

| Clock | Target | Fourth run |
|---|---|---|
| core (clk) | 90 MHz | 71.8 MHz, missed |
| transmit (tx_clk) | 100 MHz | 151.3 MHz |
| SRAM (sram_core_clk) | 133.3 MHz | 217.0 MHz |
| oscillator | 100 MHz | 109.0 MHz |
| engine capture, five | 200 MHz | 305 to 372 MHz |
| credit capture, three | 50 MHz | 271 to 398 MHz |
| QSPI SCK | 50 MHz | 186.9 MHz |

No hold violation, and all 40 crossings pass flow/crossings.py. The reset path is gone. The worst path, 13.9 ns with 11.35 ns of routing, now runs from the retry store's pop_event register, placed at the top of the die, into scheduler 0's same-cycle return accounting (the returned-before terms and the outstanding count). The next fix is a register slice on pop_event, which the eight replays in flight can absorb (0.74 x (1 + 9) = 7.4), and after it the slice's S4 loop, which reaches only 97.5 to 99.1 MHz out of context. runs/placement.png now shows this run.
