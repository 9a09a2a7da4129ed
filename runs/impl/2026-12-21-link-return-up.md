# Link up after its clock returns, at the top level

The link receiver record gives 32.6 us for a link to come back after its return and 32.9 us after a reset. Both are taken in the link side testbench from the link's own reset there, which leaves out the clock monitor that releases the link reset at the board and the frames that pass while the trainer works. No record gave the time at the board, from the return of a link's clock at the pins to `link_up` in the core.

## Method

We built a copy of `tb/top/tb_top.sv` at 475fdfa with one added block, which prints `link_up` of the core whenever it changes, and ran the two link return scenarios of `make tb-ci` and two more links with it. The copy was built with the command of `make tb-build` (Verilator, two threads) and is not committed. The probe was:

```
always @(posedge dut.clk_core) begin
  if (dut.u_core.link_up != probe_up_last)
    $display("%0.3f ns PROBE link_up %06b", $realtime, dut.u_core.link_up);
  probe_up_last <= dut.u_core.link_up;
end
```

The return time is the end of the `link_loss` line of the run's pin schedule, where the testbench starts the link's clock and idle symbols again. The gap is the time from the return to the link's next frame (`--gap` of the scenario).

## Results

```
link_loss 3 134675.000 157966.667
197675.000 ns PROBE link_up 111111
tb_top: window 126675 to 257967 ns: exact in every sector from the slot at 200675 ns
link_loss 0 134675.000 160913.333
206250.000 ns PROBE link_up 111111
tb_top: window 126675 to 260913 ns: exact in every sector from the slot at 208675 ns
```

| Link, gap | Link ppm | Clock back (ns) | `link_up` (ns) | Up after return | Exact again after return |
|---|---|---|---|---|---|
| 3, 3,000 ns (`link_loss_and_return`) | -41 | 157,966.7 | 197,675.0 | 39.7 us | 42.7 us |
| 1, 3,000 ns | -20 | 157,916.7 | 197,508.3 | 39.6 us | 42.8 us |
| 0, 20 ns (`frame_at_link_return`) | 35 | 160,913.3 | 206,250.0 | 45.3 us | 47.8 us |
| 5, 20 ns | -30 | 160,746.7 | 206,241.7 | 45.5 us | 47.9 us |

Every run passed, with the record start at 7,849.0 ns and the first seed symbol at 7,915.7 ns. A link that returns 20 ns before a frame comes up about 6 us later than one that returns 3 us before it. We take this to be the frame passing while the trainer measures its first taps, which makes it repeat its windows, but the trainer was not traced. In the four runs a link was up 39.6 to 45.5 us after its clock returned at the pins, 7 to 13 us more than the link side testbench gives from the link's own reset.

## Not checked

- The slow training case of the link testbench (equal lane skew and jitter, 70 to 80 us there) was not run at the top level, and the top-level testbench has no lane jitter.
- Only four returns were run, each at one phase against the frames. A return that falls at a worse point of the frame traffic can take longer than 45.5 us.
- The probe was not committed, so `make tb-ci` does not check these figures.
