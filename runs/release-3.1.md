# Release 3.1

Release 3.1 mends four faults found after release 3.0:

- A transmit, core or board reset held the transmit clock divider in reset while the edge clock ran, so each ODDRX2F repeated its last parallel word and a cut frame could pass the DPU's checks as a slot. The transmit clocks now restart only when PLL A gains lock.
- More than 16 close markers of held queues in one group filled the scheduler's marker FIFO, and the refused marker held every later event of its slice at the steering register. The register bus now refuses a close while 14 markers are inside the router.
- A held queue's backlog counter stopped at 0xFFFF and the scheduler then discarded its events uncounted. The counters are 20 bits wide, with a cap of 2^20 - 2^16 - 1.
- CI and the release took any failure of a listed test as its listed miss. A listed miss now names its one check and the figure up to which it is waived (flow/tally.py).

| Test | Release 3.0 tree (75da278) | This release |
|---|---|---|
| evl_reset_tx | 5 frames neither whole nor zero, forwarded clocks stopped 162 ns | pass |
| evl_reset_core | a garbage event taken for flow 14392 | pass |
| evl_reset_board | 8 frames of one repeated byte | pass |
| markers_held_open_queue | 20 closes taken, 19 markers inside, queue 150 up to 23,307 ns | 6 of 26 close attempts refused, 14 markers inside at most, queue 150 up to 709 ns |
| retry_drop_wide | 70,000 arrivals, 4,449 neither delivered nor counted | 36 delivered, 69,964 in two F6 events (65,535 and 4,429) |
| scheduler unit held_past_16_bits | 4,449 not accounted for | pass |
| clock unit, transmit and board reset | tx_clk stopped 255 ns, no edge during reset_n low | pass |
| host unit refused_close | 4 checks failed | pass |
| tally self-test | a copy of flow/tally.py with the old rule fails 11 of its 19 checks | 19 of 19 |
