# host_regs out of context

Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 8 --out-of-context --placer static`, clocks from a pre-pack script: clk 120 MHz, qspi_sck 67 MHz, qspi_cs_n 67 MHz (it clocks the frame enable flop).

An out-of-context netlist cannot keep the tristate of qspi_io, because nextpnr rejects a bare `$_TBUF_` when there is no top-level pad. We ran `synth_ecp5 -run :map_ffs`, then `iopadmap -bits -tinoutpad BB ~T:O:I:B A:top` for that port alone, then `synth_ecp5 -run map_ffs:`. This puts 4 TRELLIS_IO in the netlist, placed on arbitrary top-edge pins, so the pin-to-SCK figures below mean nothing for the board.

## Result

| Run | Change | clk seed 1 | clk seed 2 | qspi_sck |
|---|---|---|---|---|
| 1 | first netlist | 98.6 MHz | not run | not recorded |
| 2 | address decoded a cycle ahead, counter clear registered | not recorded | 115.9 MHz | 188.9 MHz |
| 3 | retire stage for side effects, RAM outputs registered | 123.4 MHz | 119.3 MHz | not recorded |
| 4 | counter select index registered | 132.6 MHz | 136.0 MHz | 206.2 / 205.5 MHz |

Run 1 failed on two paths. The first went from the bus address through the register decode, the refuse verdict and the commit strobe into the counter clear, which fans out to the LSR of 512 prescaler flops (10.15 ns, 7.84 ns of it routing). The second started at a DP16KD read port, whose clock-to-out is 4.26 ns, and went straight into the 48-bit counter adder. We decode the address in its own cycle and apply every side effect in a retire cycle from registered verdicts. We also register the counter clear and put a fabric register behind each RAM output, with a second level of write forwarding in the counter pipeline. Run 3 then failed on seed 2 at 119.3 MHz from the sweep index through the select multiplexer into the 64-way prescaler multiplexer, so the select index became a register of its own.

Final utilisation, seed 1:

```
Info: 	          TRELLIS_IO:       4/    365     1%
Info: 	              DP16KD:       8/    208     3%
Info: 	          TRELLIS_FF:    2558/  83640     3%
Info: 	        TRELLIS_COMB:    3769/  83640     4%
Info: Max frequency for clock 'qspi_sck': 206.19 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock      'clk': 132.57 MHz (PASS at 120.00 MHz)
```

Yosys reports 2,721 LUT4, 367 CCU2C, 2,558 TRELLIS_FF and 8 DP16KD (2 for the counters, 6 for the trace ring), against the plan's 5,000 LUTs and 12 block RAMs.

## Not checked

- Hold time, which nextpnr does not report here.
- The crossings (request registers to core, core answer to SCK, host_arst release). They are handshakes with stable data, and their routed skew belongs in the top-level crossing list.
- The io pad timing from SCK to the output pins, which needs the real pins.
