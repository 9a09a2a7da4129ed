# quail-tsf

## Build and test

The flow needs Yosys with its built-in `read_slang`, nextpnr-ecp5 with the Trellis database for the LFE5U-85F, ecppack, Verilator 5, Icarus Verilog and Python 3 with pytest and numpy. Every output goes below `build/`.

The whole CI run is one command from a clean checkout:

```
.ci/run
```

It installs the Debian packages that are missing (pytest, numpy, make, g++), stops with a clear message when an EDA tool is missing, and then calls `make ci`. That runs five stages in order and goes on after a failure, so one run shows every miss. Each stage prints its time, and the last line gives the count of stages passed and failed.

| Stage | Command | Contents |
|---|---|---|
| lint | `make lint lint-selftest` | Verilator lint of every RTL file with the primitive models, and a check that a bad unit fails it |
| model-tests | `python3 -m pytest tests/` | model tests against the data formats note |
| tb | `make tb-selftest tb-ci` | top-level testbench on the CI cases |
| synth | `make synth` | `synth_ecp5` of the whole design |
| pack | `make pack` | nextpnr-ecp5 packing for the LFE5U-85F, CABGA554, grade 8 |

Other targets:

| Command | Purpose |
|---|---|
| `make tb-top CASE=ci` | one testbench run on `tests/cases/<case>` |
| `make tb-top CASE=directed SCENARIO=ref_loss OPTIONS="--phase 12.5"` | one disturbance run on the generated base case |
| `make pnr` | full place and route with the committed seed, and its timing report |
| `make ooc` | out-of-context timing of single units |
| `make model` | Murphi protocol models, outside CI |
| `make vectors`, `make tables` | regenerate the test vectors and the default tables from the model |

### Lint

Lint runs `verilator --lint-only -Wall` over all of `rtl/` with the primitive models of `sim/ecp5/`, and any warning fails it. The waivers are listed with their reasons in `mk/lint.mk`:

* `MULTITOP`, because every unit is linted, also one that the top does not instantiate yet.
* `UNUSEDPARAM` in packages, because shared constants are not all used by every unit.
* `PINCONNECTEMPTY`, because an empty named connection is how an unused output is left open.
* Everything in `sim/ecp5/`, because the behavioural primitive models use delays and several drivers on purpose and are never synthesized.

A waiver for one signal is kept by the owner of the unit, either next to the line as a `verilator lint_off` comment or in a `lint.vlt` file beside the unit testbench (`tb/<unit>/lint.vlt`), and always with its reason. Lint reads every such file.

### Top-level testbench

The testbench drives only the pins of `top`. It runs the 40 MHz reference, the 25 MHz oscillator and the timing mark (launched 1 ns after a reference edge, one reference cycle wide), and sends the six input links as 480 Mb/s DDR with a 240 MHz forwarded clock and the data centred on the clock edges. Each link clock has its own offset from the case (`link_ppm`) and drifts around it by up to 10 ppm, and the three pairs of a link are skewed by up to 0.25 ns. The idle symbol 0x333 fills the gaps between frames.

Each output link is sampled a quarter bit after every forwarded clock edge, aligned on the idle symbol and cut into records. Every record is checked for its sync words, sector, CRC and event order, and then compared symbol by symbol with `record<S>.txt`. The record start is measured from the launch of its mark. The first record sets the latency. It must lie between `L` and `L + 8` core cycles after the launch of the mark (`L` is `LATENCY` in `tsf_pkg`, now 956) and must not exceed the specification's 8 us. Every later record must start within 0.5 ns of it, also after a relock. A record that arrives without a matching event, a missing record and any mismatch make the run fail. The run ends with a summary line and a non-zero exit code on any error.

Case cycles in `case.json` count from the start of the run. The testbench moves them 80 us later and onto the reference grid, so the core PLL has locked and every link has trained before the candidate mark. Links 50 and 100 ppm fast were seen to need about 56 us to come up after reset.

The CI cases are the committed cases of `tests/cases/` and five disturbances on a 24-event base case that `tb/top/directed_case.py` generates with the model:

| Run | Disturbance | Pass condition |
|---|---|---|
| `crc_error` | one CRC bit flipped on link 0 | later events exact |
| `link_loss_and_return` | link 3 stopped for about 23 us | flagged empty records (empty, link lost) for the sectors in the link map while it is down, exact again within 100 us of its return |
| `frame_at_link_return` | link 0 stopped, and its next frame starts 20 ns after its clock returns | as above, the frame in training may be lost |
| `ref_loss_in_phase` | reference stopped for 20 us | records resume within 100 us, same latency |
| `ref_loss_half_period` | as above, and the reference returns 12.5 ns (three 240 MHz periods) late | same latency, which a divider starting on either edge would break |
| `mark_shift` | marks moved by 10 reference cycles for good | flagged empty records (empty, missing mark), then exact on the new marks within 100 us |

Inside a disturbance window, from one slot before it to 100 us after it ends, a record may be missing, flagged and empty, or exact except for the resynchronisation flag. Outside it every record must be exact.

`make tb-selftest` runs the same testbench on a replay stand-in of the board (`tb/top/echo_board.sv`) that sends the expected records itself. The clean run must pass, and a flipped bit, a record one core cycle late, a dropped record and two swapped records must each fail it.

Reset of the system and RGMII receive domains alone is listed in the CI table as not run and counted as failed, because the top has no pin or hook that resets either domain alone.
