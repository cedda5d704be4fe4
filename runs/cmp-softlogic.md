# Constant comparisons in soft logic

The device held 99.4% of its logic cells on 6443899, and the event buffer of the slices and the retry store's rollover records still had to fit. nextpnr's packed netlist of 07bf8ad shows where 7,700 of the cells go beyond the LUT4, CCU2C and LUT RAM cells of synthesis: it adds a CCU2C at each end of every carry chain whose carry in or carry out meets other logic, 4,368 logic cells for 1,092 chains. Most such chains are comparisons against a constant: the distance classes of the slices (mask_self3, mask_probe3, window_less3), the schedulers' lane tests and the receivers' training counters.

```
chains with an inserted CCU2C at each end, 07bf8ad, by unit
  408 g_slice[N].slice
  267 g_group[N].scheduler
  189 g_rx[N].rx
   64 host.counters
```

synth_ecp5 has an option for this case, -cmp2softlogic, which maps comparisons with a constant operand to LUTs and leaves carry chains to arithmetic. The flow (flow/synth.tcl) and every out-of-context and growth script now use `synth_ecp5 -nowidelut -cmp2softlogic`.

| Tree, whole design | Options | LUT4 | CCU2C | TRELLIS_COMB packed |
|---|---|---|---|---|
| 6443899 | -nowidelut | 58,416 | 5,092 | 83,104 (99.4%) |
| 6443899 | -nowidelut -cmp2softlogic | 58,378 | 4,298 | 80,378 (96.1%) |

The option saves 2,726 logic cells (3.3% of the device). Timing with it was not yet measured whole; the release run of the tree that carries it is the first.
