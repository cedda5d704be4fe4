# Maintenance state, event-link test mode and build identity

Commit 356e85d adds the maintenance controller, the PRBS-31 generators and forced levels of the event transmitter, LINE_RAW, LINE_FORCE, the build identity registers and a count of the events that the retry store owes. We measured it against 21824a8.

The first version (7911136) gave the retry store two outputs, store_empty and store_held. Its testbench binds the store's ports with `.*` and has no nets for them, so it stopped building. Reading them by name from the top level (3a852b7) passed Verilator but not synthesis, which keeps the store as a module of its own because of its inout data bus (`hierarchical reference across preserved module boundary`). The top level now counts the pushes taken less the weights returned at the store's own ports, and the store is the file of 21824a8. The credit line samples for LINE_RAW are read by name from credit_rx for the same testbench reason, which synthesis accepts because credit_rx is flattened.

## Growth

`JOBS=2 bash flow/growth.sh build/growth2 21824a8 3a852b7`, whose event_tx and host_regs are those of 356e85d:

| Unit | LUT4 before | LUT4 after | LUT4 growth | FF before | FF after | FF growth | DP16KD |
|---|---|---|---|---|---|---|---|
| event_tx | 487 | 648 | +33.1% OVER | 517 | 938 | +81.4% OVER | 0 |
| host_regs | 3,212 | 3,314 | +3.2% | 2,637 | 2,683 | +1.7% | 8, unchanged |

The other units are unchanged to the cell (retry_store 5,599 LUT4 there, with the counter of 3a852b7 unused and removed, and the file of 21824a8 at 356e85d). The run of c91d492, with the store's outputs, gave the retry store +55 LUT4 and +39 flip-flops. The script exits 1 because event_tx passes its 10% limit. The specification sized the transmitter at 150 LUT4 and 400 flip-flops before it was written (Bring-up and field service, Size), and 372 of the 421 new flip-flops are the twelve generator states, so the miss is the estimate and not an overrun of it.

The whole design under `flow/synth.tcl` grew from 55,887 to 56,484 LUT4 (+597), from 39,240 to 39,898 flip-flops (+658), and from 4,776 to 4,783 CCU2C, with 205 DP16KD in both (356e85d, clean checkout). The top-level share, 334 LUT4 and 191 flip-flops, is that growth less the two units, against an estimate of 150 and 80. The same RTL synthesized with other identity constants varied by a few LUT4 (56,433 and 56,435 for c91d492 and 755ad6a). `maintenance` alone gives 36 LUT4, 24 CCU2C and 41 flip-flops.

## Transmitter out of context

`bash tests/link/ooc.sh`, tx_clk against 133 MHz, routed:

| Seed | Before (runs/link-ooc.md) | c91d492 |
|---|---|---|
| 1 | 208.2 MHz | 175.5 MHz |
| 2 | 188.4 MHz | 195.1 MHz |

The other link units of the same run met their targets, and only event_tx changed among them.

## Tests

- `make lint` passes.
- `bash tests/link/run.sh`: 22 passed, 0 failed.
- `bash tests/retry/run.sh` on 3a852b7: 11 passed and the two listed misses, and `tests/retry/plant.sh` caught all 7 faults. The store is unchanged at 356e85d.
- `bash tests/host/run.sh`: 23 passed, 1 failed. id_and_defaults expects VERSION 0x00400100 and reads 0x00400300, the value that release 3.0 specifies.
- `make tb`: 100 passed, 1 failed, the listed miss sram_third at 1,554 ns, on c91d492 (JOBS=3), 3a852b7 and 356e85d (JOBS=2).

A private top-level test, not kept, run on c91d492 and again on 356e85d with the same readings, entered maintenance 10 us into traffic with one queue held past its credit, read MAINT_STATUS every 1.2 us and left after the empty state. It saw pausing at 14.4 us, draining at 28.6 us with 16 events held in the retry store, empty 4.7 us after the queue's release and service again after the write of 0, with every event matched by the reference model. EVL_TEST and LINE_FORCE writes with a bit set were refused in pausing, and LINE_RAW read 0x1F on the pause lines. A second private testbench compared 8,000 chunks of event link 1 in PRBS mode bit for bit with a software generator from the seeds, checked that links 0 and 2 sent zeros and that no slot was taken, and checked the forced levels.

## Build identity

`python3 flow/check_build_id.py build/synth/router_top.json` on the netlist of 755ad6a:

```
netlist: commit 755ad6a3fee1cbd5c731335a4770adcdd09c0432, flags 0
wanted:  commit 755ad6a3fee1cbd5c731335a4770adcdd09c0432, flags 0
PASS build identity
```

Against the commit of 21824a8 the same netlist fails, and so does the netlist of 21824a8 itself (no host.upper_hit). The netlist of 356e85d reads that commit with flags 0 and passes against it. The top-level testbench still builds router_top with its defaults, so the simulation reads a zero commit with flags 2 (no commit read), and does not yet set the parameters from git as the specification asks.

## Not run

- Place and route of the whole design, so flow/crossings.py has not seen the two new level crossings.
- The host out-of-context run. nextpnr stops at packing on the QSPI I/O registers (`qspi.io_release`), which need pin-constrained pads. host_qspi.sv is the same as at 21824a8, so the host part of flow/ooc.sh stops there too, which we did not run.
- The netlist smoke test, the four-state run and the full-length runs.
- The leaving state with a real rebuild. rebuild_busy is tied low until the retry store has its rebuild port.
