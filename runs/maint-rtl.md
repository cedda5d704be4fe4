# Maintenance state, event-link test mode and build identity

The RTL of commit c91d492 adds the maintenance controller, the PRBS-31 generators and forced levels of the event transmitter, LINE_RAW, LINE_FORCE, the build identity registers and the held-event count of the retry store. We measured it against 21824a8.

## Growth

`JOBS=3 bash flow/growth.sh build/growth 21824a8 c91d492`:

| Unit | LUT4 before | LUT4 after | LUT4 growth | FF before | FF after | FF growth | DP16KD |
|---|---|---|---|---|---|---|---|
| retry_store | 5,598 | 5,653 | +1.0% | 3,836 | 3,875 | +1.0% | 18, unchanged |
| event_tx | 487 | 648 | +33.1% OVER | 517 | 938 | +81.4% OVER | 0 |
| host_regs | 3,212 | 3,314 | +3.2% | 2,637 | 2,683 | +1.7% | 8, unchanged |

The other seven units are unchanged to the cell. The script exits 1 because event_tx passes its 10% limit. The specification sized the transmitter at 150 LUT4 and 400 flip-flops before it was written (Bring-up and field service, Size), and 372 of the 421 new flip-flops are the twelve generator states, so the miss is the estimate and not an overrun of it.

The whole design under `flow/synth.tcl` grew from 55,887 to 56,433 LUT4 (+546), from 39,240 to 39,897 flip-flops (+657), and from 4,776 to 4,731 CCU2C, with 205 DP16KD in both. The top-level share, 228 LUT4 and 151 flip-flops, is that growth less the three units. That synthesis was of the c91d492 RTL before it was committed, so its BUILD_COMMIT was 21824a8 with flags 1. The synthesis of 755ad6a, from a clean checkout, gives 56,435 LUT4, 4,813 CCU2C and 39,897 flip-flops, so the identity constants move the LUT4 count by a few cells. `maintenance` alone gives 36 LUT4, 24 CCU2C and 41 flip-flops.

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
- `bash tests/host/run.sh`: 23 passed, 1 failed. id_and_defaults expects VERSION 0x00400100 and reads 0x00400300, the value that release 3.0 specifies.
- `make tb JOBS=3`: 100 passed, 1 failed, the listed miss sram_third at 1,554 ns.

A private top-level test, not kept, entered maintenance 10 us into traffic with one queue held past its credit, read MAINT_STATUS every 1.2 us and left after the empty state. It saw pausing at 14.4 us, draining at 28.6 us with 16 events held in the retry store, empty 4.7 us after the queue's release and service again after the write of 0, with every event matched by the reference model. EVL_TEST and LINE_FORCE writes with a bit set were refused in pausing, and LINE_RAW read 0x1F on the pause lines. A second private testbench compared 8,000 chunks of event link 1 in PRBS mode bit for bit with a software generator from the seeds, checked that links 0 and 2 sent zeros and that no slot was taken, and checked the forced levels.

## Build identity

`python3 flow/check_build_id.py build/synth/router_top.json` on the netlist of 755ad6a:

```
netlist: commit 755ad6a3fee1cbd5c731335a4770adcdd09c0432, flags 0
wanted:  commit 755ad6a3fee1cbd5c731335a4770adcdd09c0432, flags 0
PASS build identity
```

Against the commit of 21824a8 the same netlist fails, and so does the netlist of 21824a8 itself (no host.upper_hit). The top-level testbench still builds router_top with its defaults, so the simulation reads a zero commit with flags 2 (no commit read), and does not yet set the parameters from git as the specification asks.

## Not run

- Place and route of the whole design, so flow/crossings.py has not seen the two new level crossings.
- The host out-of-context run. nextpnr stops at packing on the QSPI I/O registers (`qspi.io_release`), which need pin-constrained pads. host_qspi.sv is the same as at 21824a8, so the host part of flow/ooc.sh stops there too, which we did not run.
- The netlist smoke test, the four-state run and the full-length runs.
- The leaving state with a real rebuild. rebuild_busy is tied low until the retry store has its rebuild port.
