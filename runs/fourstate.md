# Four-state run after reset

Icarus cannot parse the RTL, so `tests/top/fourstate.sh` has Yosys 0.69 (read_slang, then `prep`) elaborate router_top into a netlist of generic cells that keeps the ECP5 primitives as instances. Icarus 13 runs that netlist with the behavioural models of sim/ecp5 and an ODDRX1F model from `tests/top/fourstate_cells.v`. `tests/top/tb_fourstate.sv` sends idle frames on the five engine links and idle credit messages on the three credit channels, makes no QSPI access and runs no retry traffic. Each step of the script takes about a minute, and the run 4.5 minutes.

## Control outputs

Every output that a far end acts on counts as a control output. Each group is watched from the moment the reset controller releases the reset of the domain that drives it, until 200 us after the last group is armed. The watch is event driven, so an unknown of any length counts, and any x or z fails the group. The two tristate buses have weak pulls in the testbench, so a released bus reads as the pull, while an unknown output enable or an unknown driven value reads as x.

| Group | Ports | Watched from the fall of |
|---|---|---|
| pause | pause[4:0] | core_rst |
| alert | alert | core_rst |
| event link clocks | evl_clk[2:0] | tx_arst |
| event link lanes | evl_data[11:0] | tx_arst |
| sram clock | sram_clk | sram_arst |
| sram address | sram_addr[18:0] | sram_arst |
| sram control | sram_we_n, sram_ce_n, sram_oe_n, sram_adv | sram_arst |
| sram data enable | sram_dq[35:0] | sram_arst |
| qspi data enable | qspi_io[3:0] | host_arst |

A group whose reset never ends fails as well.

## Result on commit 741edbf

```
PASS pause (armed at 1.703 us, 0 changes, never unknown)
PASS alert (armed at 1.703 us, 0 changes, never unknown)
PASS event link clocks (armed at 1.365 us, 80374 changes, never unknown)
PASS event link lanes (armed at 1.365 us, 31220 changes, never unknown)
PASS sram clock (armed at 1.365 us, 53582 changes, never unknown)
FAIL sram address (unknown 1 times, first at 13.255 us, still unknown at the end; armed at 1.365 us)
FAIL sram control (unknown 1 times, first at 13.255 us, still unknown at the end; armed at 1.365 us)
PASS sram data enable (armed at 1.365 us, 0 changes, never unknown)
PASS qspi data enable (armed at 1.365 us, 0 changes, never unknown)
7 passed, 2 failed
```

The run fails. The SRAM address and control become unknown 13.3 us after power-up and stay unknown. We traced the unknown back with probes on the netlist:

| Time (us) | Signal |
|---|---|
| 5.581 | pick_valid of the replay picker of scheduler 0 |
| 5.592 to 5.625 | the issue lane's candidate (is1_valid to is3_valid) and in-flight count |
| 5.637 | the scheduler's pop request to the retry store (pop_valid) |
| 13.137 | the retry store reaches S_RUN and takes pops |
| 13.204 to 13.215 | the pop pipeline, then the push into the read-command FIFO |
| 13.245 | the FIFO's empty flag in the SRAM domain, through the write pointer and its synchronizer |
| 13.255 | the sequencer's start decision, then sram_addr, sram_ce_n, sram_we_n |

So the SRAM outputs only carry an unknown that starts in the credit scheduler, 3.9 us after the core reset ends, when the picker first offers a queue. We did not decide whether the picker reads state that is never initialised, or whether the unknown comes from the netlist's multiplexers, which pass x wherever the RTL would pick one side. Either way the sequencer turns an unknown command into an unknown address. The retry store and the schedulers were being changed at the time of this run (see below), and the run must be repeated on the release tree.

## Result on the tree being changed

We ran the same test once more on a copy of the working tree, on top of 741edbf, with the uncommitted changes then in progress (slot_fifo, retry_sequencer, retry_store, credit_scheduler, sched_picker, reorder_slice and router_top changed; retry_pins, slice_pending, relay_send and relay_recv new). Every group passed:

```
PASS sram address (armed at 1.365 us, 0 changes, never unknown)
PASS sram control (armed at 1.365 us, 1 changes, never unknown)
9 passed, 0 failed
```

That copy is no commit, so the result counts only as a sign that the changes under way remove the unknown. The release must show it on its own commit.

## The QSPI bus

The first run of this version of the test drove the board reset and the QSPI select at their levels from time zero, and qspi_io read x from the release of host_arst. The io_oe flip-flop of the QSPI slave is cleared asynchronously by a level that was already high at time zero, so its edge-triggered model never saw the clear. In the device a held clear is a level, so this was a fault of the testbench. The testbench now drives reset_n and qspi_cs_n from x to their levels at 1 ns, which gives every asynchronous clear an edge.

| Group | Before | After |
|---|---|---|
| qspi data enable | FAIL, unknown from 1.365 us | PASS |
| sram address, sram control | FAIL, unknown from 13.255 us | FAIL, unknown from 13.255 us |
| the other six | PASS | PASS |

## Planted unknown

`fourstate.sh --plant` forces pause to x for 20 ns, 10 us after the core reset ends. The run must fail, and it did:

```
FAIL pause (unknown 1 times, first at 11.703 us, known at the end; armed at 1.703 us)
6 passed, 3 failed
```

## Not checked

- The netlist is Yosys's generic netlist of the RTL, not the ECP5 netlist of synth_ecp5, and the I/O primitives and PLLs are behavioural models.
- No QSPI access and no retry traffic run, so qspi_io and sram_dq are only seen released. Outputs during the reset are not checked.
- The SRAM model is not attached, because Icarus does not take its associative array.

## Final tree

`tests/top/fourstate.sh` on a clean worktree of e40f894 (the code of bbffcdc), with the SRAM registers in the I/O cells and the rebuilt scheduler: every group passes.

```
PASS pause (armed at 1.703 us, 0 changes, never unknown)
PASS alert (armed at 1.703 us, 0 changes, never unknown)
PASS event link clocks (armed at 1.365 us, 80374 changes, never unknown)
PASS event link lanes (armed at 1.365 us, 31220 changes, never unknown)
PASS sram clock (armed at 1.365 us, 53582 changes, never unknown)
PASS sram address (armed at 1.365 us, 0 changes, never unknown)
PASS sram control (armed at 1.365 us, 1 changes, never unknown)
PASS sram data enable (armed at 1.365 us, 0 changes, never unknown)
PASS qspi data enable (armed at 1.365 us, 0 changes, never unknown)
watched until 202.300 us
9 passed, 0 failed
```

The run drives idle links and no retry traffic, so the SRAM address and control outputs change only once; the unknown that an earlier tree carried from the schedulers' pop_valid into them no longer appears.

## Release 1.0

The fourstate item of the release run of 05e3937 (runs/release-1.0.md) gave the same nine lines, `9 passed, 0 failed`. With the QSPI output and release registers now in the I/O cells, qspi data enable is still never unknown after host_arst falls.

## Result with engine link training

The same run on the tree of the engine link training (commit f078565 with the DELAYF model as committed after it) passes every group. The pause lines now change 32 times in the watch, the retrain requests that every receiver sends when the core reset ends. The engine model of tb_fourstate sends idle frames only and never answers them, so no link trains.

```
PASS pause (armed at 1.703 us, 32 changes, never unknown)
9 passed, 0 failed
```
