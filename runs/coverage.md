# Line coverage of the RTL

We build the top-level testbench with Verilator 5.046 `--coverage-line`, run the CI list (22 tests and the 18 scenarios of tests/cases) and merge the 40 coverage files with `verilator_coverage`. `tests/top/coverage.sh` annotates the merged data, counts the lines of every file under rtl/, and writes a table by unit and by file (summary.txt) and every uncovered line by unit (uncovered.txt). `make -C tests/top coverage` runs the whole chain.

The run was made on commit 741edbf, exported with `git archive` into a folder of its own, because `verilator_coverage` reads the sources again when it annotates and other units were being edited in the working tree at the time.

## Result

RTL line coverage is 95.5% (3,091 of 3,236 lines), against the 90% that the release needs.

| Unit | Files | Lines | Covered | Percent |
|---|---|---|---|---|
| host | 4 | 494 | 426 | 86.2% |
| link | 9 | 446 | 428 | 96.0% |
| retry | 4 | 836 | 811 | 97.0% |
| sched | 5 | 625 | 613 | 98.1% |
| slice | 6 | 623 | 603 | 96.8% |
| top | 3 | 212 | 210 | 99.1% |
| total | 31 | 3,236 | 3,091 | 95.5% |

Files below 100%: host_regs.sv 79.1%, credit_rx.sv 89.4%, engine_rx.sv 94.8%, retry_store.sv 96.4%, credit_scheduler.sv 97.6%, reorder_slice.sv 96.2%, clock_reset.sv 98.5%. The three packages get no line points from Verilator, so their functions are not in the figure.

```
RTL line coverage: 3091 of 3236 lines, 95.5%
lines run in every instance: 2997 of 3236, 92.6%
PASS coverage (95.5%, at least 90%)
```

Two tests of the run failed on their latency limit (queue_held_full at 1,590 ns and r5_engine_down_share at 2,196 ns, both listed misses). Their coverage counts, since the RTL ran.

## Uncovered lines

| Unit | Lines | What never ran |
|---|---|---|
| host | host_regs.sv 280-281, 291-293, 300-302, 308-310, 312-314, 316, 320, 331-333, 348-351, 353-356, 358-361, 372-375, 377-380, 383-385, 387-389, 391-393, 395-397, 399-401, 403-405, 408, 431, 437-439, 445-447, 635-637 | reads of VERSION, PARKED, TIME, TICK, ALERT_ENABLE, COUNTER_CLEAR, OUTBOUND_LIMIT, ENGINE_ENABLE, SECOND_LIMIT, the flow and queue result registers and the trace registers, a read of an unknown address, writes of ALERT_ENABLE, the limits and TRACE_INDEX, the queue operation watchdog |
| link | credit_rx.sv 172-174, 181-186; engine_rx.sv 333-338, 408, 421-422 | a credit channel losing its lock by silence or by four bad messages, an engine link losing its lock after four bad frames, enable falling while a link is up, a repeated rejoin request |
| retry | retry_store.sv 174, 369, 373, 446-449, 451-452, 652, 1001-1002, 1239-1241, 1248, 1251-1253, 1259-1260, 1292, 1370-1372 | refilling the allocation stash from the linked free list, a drop count at saturation, the carry into a second chunk of drop markers, stale reads after an SRAM reset, the walk that visits a block list after an SRAM reset, the default state |
| sched | credit_scheduler.sv 683-684, 748-754, 860, 900-901 | the refund path of the issue lane, the held send taken on a stall |
| slice | reorder_slice.sv 679-688, 690-693, 695, 881-884, 995 | index hits taken from the second and third history entries, a host operation on a closed flow |
| top | clock_reset.sv 295, 338 | a reset request queued while its channel is busy, the default state |

A further 94 lines ran in some instances of their module only (one scheduler group, one slice, one link). They count as covered and are listed apart by the script.

## The check

The script fails when the figure is below 90%, and when the report is incomplete: no coverage data, a test that left a log but no coverage file, an RTL file that declares a module but has no annotation, an annotated line that does not match the source, or a line it cannot parse. We showed each kind of failure once:

| Input | Result |
|---|---|
| coverage data of smoke_in_order alone | `FAIL coverage (85.6% is below 90%)` |
| the 40 runs less the coverage file of reset_core | `FAIL coverage (reset_core ran but wrote no coverage data)` |
| the 40 runs against the working tree, edited since the build | `error slice/reorder_slice.sv:174 does not match the source`, `error slice/slice_pending.sv has a module but no annotation` and eight more, `FAIL coverage (report incomplete ...)` |

The earlier script took only lines marked ' ' or '%', so it dropped the lines that ran in some instances only (marked '~'). It reported 95.3% over 3,142 lines for the same data.

## Not checked

- Line coverage only. Toggle, branch and expression coverage are not measured, so a line that ran with one value of its condition counts in full.
- The figure holds for commit 741edbf. The slice, scheduler, retry store and top level were being changed at the time, and the figure must be taken again on the release tree (`make release` does).
- The annotation is read from the source files at report time, so the tree must not change between the build and the report. A release from a clean checkout meets this.

## Final tree

The same chain on a clean worktree of e40f894 (the code of bbffcdc), with the 46 top-level tests and the 25 scenarios of the CI list: 96.6% of RTL lines, 3,593 of 3,719.

| Unit | Files | Lines | Covered | Percent |
|---|---|---|---|---|
| host | 4 | 494 | 426 | 86.2% |
| link | 9 | 446 | 428 | 96.0% |
| retry | 5 | 955 | 926 | 97.0% |
| sched | 5 | 698 | 698 | 100.0% |
| slice | 7 | 823 | 814 | 98.9% |
| top | 5 | 303 | 301 | 99.3% |
| total | 35 | 3719 | 3593 | 96.6% |

```
RTL line coverage: 3593 of 3719 lines, 96.6%
lines run in every instance: 3498 of 3719, 94.1%
PASS coverage (96.6%, at least 90%)
```

One test of the run failed on its latency limit (sram_third at 2,549 ns, a listed miss); its coverage counts, since the RTL ran. The uncovered lines by unit, as tests/top/coverage.sh wrote them for this run, are in runs/coverage-uncovered.txt. The host unit's register decode (host_regs.sv, 79.1%) holds most of them.

## Release 1.0

The coverage item of the release run of 05e3937 (runs/release-1.0.md), with the 31 top-level tests and 30 scenarios of the CI list: 96.8% of RTL lines, 3,705 of 3,828. runs/coverage-uncovered.txt now holds the uncovered lines of this run, as tests/top/coverage.sh wrote them.

| Unit | Files | Lines | Covered | Percent |
|---|---|---|---|---|
| host | 4 | 493 | 425 | 86.2% |
| link | 9 | 454 | 436 | 96.0% |
| retry | 5 | 1039 | 1009 | 97.1% |
| sched | 5 | 708 | 708 | 100.0% |
| slice | 7 | 830 | 825 | 99.4% |
| top | 5 | 304 | 302 | 99.3% |
| total | 35 | 3828 | 3705 | 96.8% |

Every test of the run passed. The host unit's register decode still holds most of the uncovered lines (68 of 123).
