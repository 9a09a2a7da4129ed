# quail-tsf

## Build and test

The flow needs Yosys with its built-in `read_slang`, nextpnr-ecp5 with the Trellis database for the LFE5U-85F, ecppack, Verilator 5, Icarus Verilog and Python 3 with pytest and numpy. Every output goes below `build/`.

The whole CI run is one command from a clean checkout:

```
.ci/run
```

It installs the Debian packages that are missing (pytest, numpy, make, g++), stops with a clear message when an EDA tool is missing, and then calls `make ci`. That runs five stages in order and goes on after a failure, so one run shows every miss. Each stage prints its time, and the last line gives the count of stages passed and failed.

A clean-checkout run of commit 5dc8446 took 17 min 49 s: lint 9 s, model tests 6 s, testbench 120 s, synthesis 913 s and packing 20 s. Synthesis alone takes most of the 20-minute aim.

| Stage | Command | Contents |
|---|---|---|
| lint | `make lint lint-selftest` | Verilator lint of every RTL file with the primitive models, and a check that a bad unit fails it |
| model-tests | `python3 -m pytest tests/` | model tests against the data formats note |
| tb | `make tb-selftest tb-ci tb-clocks` | top-level testbench on the CI cases, clock and flywheel unit testbenches |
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

Lint runs `verilator --lint-only -Wall` over all of `rtl/` with the primitive models of `sim/ecp5/`, and any warning fails it. We waive the following, each in `mk/lint.mk`:

* `MULTITOP`, because every unit is linted, also one that the top does not instantiate yet.
* `UNUSEDPARAM` in packages, because shared constants are not all used by every unit.
* `PINCONNECTEMPTY`, because an empty named connection is how an unused output is left open.
* Everything in `sim/ecp5/`, because the behavioural primitive models use delays and several drivers on purpose and are never synthesized.

A waiver for one signal belongs to the owner of the unit. It is written next to the line as a `verilator lint_off` comment or in `tb/<unit>/lint.vlt`, always with its reason, and lint reads every such file. `make lint-selftest` lints a unit with a half-driven output under the same flags and must see it fail.

### Top-level testbench

The testbench in `tb/top/` drives only the pins of `top`:

* the 40 MHz reference and the 25 MHz oscillator,
* the timing mark, launched 1 ns after a reference edge and one reference cycle wide,
* six input links at 480 Mb/s DDR with a 240 MHz forwarded clock, the data centred on the clock edges and the idle symbol between frames.

Each link clock has its own offset (`link_ppm` in `case.json`) and drifts around it by up to 10 ppm. The three pairs of a link are skewed by up to 0.25 ns. Case cycles count from the start of the run, and we move them 80 us later and onto the reference grid, so the core PLL has locked and every link has trained before the candidate mark. Links 50 and 100 ppm fast took about 56 us to come up after reset in our runs against the link receiver.

Each output link is sampled a quarter bit after every forwarded clock edge, aligned on the idle symbol and cut into records. A record is checked for its sync words, sector, CRC and event order, and is then compared symbol by symbol with `record<S>.txt`. Its start is measured from the launch of its mark. The first record sets the latency, which must lie between `L` and `L + 8` core cycles (`LATENCY` in `tsf_pkg`) and must not exceed the specification's 8 us. Every later record must start within 0.5 ns of it, also after a relock. Because the latency is taken per event number, a record carrying the wrong number fails it too. A missing record, a record for an event that was never sent and any mismatch fail the run, which ends with a summary line and a non-zero exit code.

The CI cases are every committed case of `tests/cases/` and eight disturbances of a 24-event base case, which `tb/top/directed_case.py` writes with the model at run time.

| Run | Disturbance | Pass condition |
|---|---|---|
| `crc_error` | one CRC bit flipped on link 0 | later events exact |
| `link_loss_and_return` | link 3 stopped for 23 us | flagged empty records (empty, link lost) for the sectors of the link map, exact within 100 us of the return |
| `frame_at_link_return` | link 0 stopped, its next frame 20 ns after the clock returns | as above |
| `ref_loss_in_phase` | reference stopped for 20 us | records resume within 100 us at the same latency |
| `ref_loss_half_period` | as above, the reference returning 12.5 ns late | as above, which a core divider starting on either 240 MHz edge would break |
| `mark_shift` | marks moved by 10 reference cycles for good | flagged empty records (empty, missing mark), then exact on the new marks within 100 us |
| `system_reset_alone` | oscillator stopped for 10 us | every record exact |
| `rgmii_rx_reset_alone` | RGMII receive clock stopped for 10 us | every record exact |

A disturbance window runs from one slot before the disturbance to 100 us after it ends. Inside it a record may be missing, flagged and empty, or exact except for the resynchronisation flag. Outside it every record must be exact. The summary gives the first slot from which every sector is exact again.

The case `host_access_after_system_reset` is not run, because the host port is not built and no access can be made in the first cycle after a system-domain reset. It stays in the case table and is printed as `NOT RUN` with that reason. The summary line counts it apart from the passed and failed cases, ending in `1 not run (host port not built)`, and it does not fail `tb-ci`. It is a known issue until the host port exists.

`make tb-selftest` runs the same testbench on a replay stand-in (`tb/top/echo_board.sv`) that sends the expected records itself and counts the frames it receives. The clean run must pass, and a flipped bit, a record one core cycle late, a dropped record and two swapped records must each fail.

### Clock and flywheel testbenches

`make tb-clocks` runs two unit testbenches of `tb/clocks/` in Icarus Verilog, which take about 4 s together:

* `tb_clocks` checks the clock unit with the primitive models. The core clock must run at 120 MHz with an edge on every reference edge, after the first lock and after a relock. A link loss must reset only its own domain, an oscillator stop only the system domain, and a reference stop the core domain at once, which must come back within 100 us.
* `tb_flywheel` checks the slot starts, the missing-mark flags, out-of-slot marks, slot losses and the event number of the mark flywheel over three locks. The number comes from a header in the candidate slot in the first two and from the first header of the first slot in the third.

Each testbench also runs once with a planted fault (link 0 never returns, or one mark one cycle late) and must fail it.
