# Binner out of context, 160 MHz

The layer-1/3 binner (read-modify-write pipeline, bypass, write log and scrub queue) was placed and routed alone with `make ooc` (unit `binner`): Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --85k --package CABGA554 --speed 8 --freq 160 --seed 1 --placer static`. The pattern store is not part of this unit, so its block RAM paths are timed with the search side.

| Run | Commit | Fmax (MHz) | LUT4 + CCU2C | FF | EBR | LUT RAM |
|---|---|---|---|---|---|---|
| 1 | 4736152 | 166.3 | 238 + 33 | 336 | 1 | 3 |
| 2 | ef7145d | 167.9 | 290 + 37 | 336 | 1 | 3 |
| 3 | 323c6e8 | 166.0 | 283 + 37 | 336 | 1 | 3 |

Run 2 moved the store clear onto the binner's own port signals, which adds the clear address mux here and removes one mux from every store block RAM.

Run 3 drops the port A enable, which the store now takes from the road finder. All three runs meet 160 MHz. The critical path runs from the write-log block RAM through one LUT into the scrub queue:

```
Info:   clk-to-q  4.26  4.26 Source log_mem.0.0.DOB1
Info:    routing  0.65  4.91 Net log_mem.0.0_DOB17[1] (62,46) -> (62,47)
Info:      logic  0.18  5.09 Source log_read_data_LUT4_Z_5.F
Info:    routing  0.80  5.89 Net log_read_data[1] (62,47) -> (64,47)
Info: Max frequency for clock 'clk': 167.90 MHz (PASS at 160.00 MHz)
```

The block RAM output alone takes 4.26 ns of the 6.25 ns period. Any logic placed after an unregistered block RAM output has about 1.5 ns left, so the search side registers its store data before the tag check. Only seed 1 was run.
