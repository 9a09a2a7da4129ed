# Host port

The host port connects the board to the host over gigabit Ethernet. The RGMII pins are registered in their I/O cells, the MAC checks and builds frames, and a small parser takes ARP requests and the UDP requests of the host protocol ("Board interface", "Host protocol"). The request engine applies the protocol's rules and executes each request on the register bus, which holds the system-domain registers and passes other accesses to the spy and replay slave or through a handshake bridge into the core domain.

| Unit | Clock | Contents |
|---|---|---|
| `rgmii_io` | `rgmii_rxc`, `clk_sys`, `clk_tx90` | DELAYG and IDDRX1F on every receive pin, ODDRX1F on every transmit pin and on the forwarded clock |
| `mac_rx` | `rgmii_rxc` | preamble and SFD, FCS check, length check, bytes into the crossing FIFO |
| `async_fifo` (common) | both | 16 entries of `{first, last, data[7:0]}`, reset on both sides |
| `frame_receive` | `clk_sys` | Ethernet, ARP, IPv4 and UDP checks, request words into the request buffer |
| `request_engine` | `clk_sys` | session, boot and sequence rules, retries from the stored response, execution |
| `frame_transmit`, `mac_tx` | `clk_sys` | ARP replies and UDP responses, IPv4 checksum, padding to 60 bytes, FCS |
| `register_bus` | `clk_sys` | system registers, MAC counters, address decode, table value checks, table copy for reads |
| `core_bridge` | `clk_sys`, `clk_core` | four-phase handshake, table write window, status reads, table copy updates, clear and retrain pulses |
| `mdio_master` | `clk_sys` | clause 22 MDIO at 1.95 MHz and the PHY reset |
| `host_buffer` | `clk_sys` | request and response buffers, 256 words each, one block RAM each |

`host_logic` holds everything but the I/O cells and is the unit of the out-of-context runs. `host_port` adds `rgmii_io` and is what the top level instantiates.

## Ports of host_port

| Port | Dir | Width | Clock | Meaning |
|---|---|---|---|---|
| `clk_sys`, `rst_sys` | in | 1 | | system clock and reset from `clocks` |
| `clk_tx90` | in | 1 | | 90 degree system PLL output, drives only the `rgmii_txc` register |
| `rgmii_rxc` | in | 1 | | receive clock pin, also `rx_clk` of `clocks` |
| `rst_rx` | in | 1 | `rgmii_rxc` | receive domain reset from `clocks` |
| `rgmii_rx_ctl`, `rgmii_rxd` | in | 1, 4 | | straight from the pins |
| `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd` | out | 1, 1, 4 | | straight to the pins |
| `phy_reset_n`, `phy_mdc` | out | 1 | `clk_sys` | straight to the pins |
| `phy_mdio_out`, `phy_mdio_oe`, `phy_mdio_in` | out, out, in | 1 | `clk_sys` | MDIO tristate, `phy_mdio = oe ? out : 'z` |
| `board_id` | in | 4 | | straight from the pins, synchronized inside |
| `core_locked`, `core_up` | in | 1 | `clk_sys` | from `clocks` |
| `clock_present` | in | 9 | `clk_sys` | `{rx, links 5 to 0, core, ref}` presence from `clocks` |
| `clock_toggles`, `core_pll_restarts` | in | 9 x 16, 16 | `clk_sys` | from `clocks` |
| `spy_frozen`, `replay_active` | in | 1 | `clk_sys` | from the spy and replay unit, tie low until it exists |
| `core_reset_request` | out | 1 | `clk_sys` | `CONTROL` bit 0, to `clocks` |
| `reg_*` | | | `clk_sys` | spy and replay register slave, below |
| `bulk_*` | | | `clk_sys` | SDRAM word port, below |
| `clk_core`, `rst_core` | in | 1 | | core clock and reset |
| `event_ctrl`, `slot_locked` | in | | `clk_core` | from the flywheel, through `core` |
| `link_up`, `sector_lost`, `stores_ready` | in | 6, 4, 1 | `clk_core` | status bits of `STATUS`, synchronized inside |
| `tbl_we`, `tbl_addr`, `tbl_data` | out | 1, 16, 32 | `clk_core` | table writes, only in the window while locked |
| `status_addr`, `status_data` | out, in | 16, 32 | `clk_core` | core register read, `status_data` registered one cycle after `status_addr` (`READ_LATENCY`). Table reads also pass it, but their data are taken from the table copy |
| `counter_clear` | out | 1 | `clk_core` | one cycle, together with `event_ctrl.start` |
| `link_retrain` | out | 6 | `clk_core` | one cycle per request |

`PHY_RESET_CYCLES` (1,250,000, 10 ms) and `READ_LATENCY` (1) are the parameters.

## Wiring in the top level

`host_port` replaces the RGMII and PHY part of `system_idle`. In `top.sv`:

- connect `rgmii_*`, `phy_reset_n` and `phy_mdc` to the ports of `top`, and drive `phy_mdio` as `assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;` with `phy_mdio_in(phy_mdio)`,
- connect `clk_sys`, `rst_sys`, `clk_tx90`, `rst_rx`, `core_locked`, `core_up`, `core_pll_restarts` and `clock_toggles` from `u_clocks`, and `clock_present` as `{rx_present, link_present, core_present, ref_present}`,
- connect `core_reset_request` to `u_clocks.core_reset_request` in place of the constant 0,
- connect `tbl_we`, `tbl_addr`, `tbl_data`, `link_retrain` to `u_core` in place of the constants, and `event_ctrl`, `slot_locked`, `link_up`, `sector_lost` from `u_core`,
- `u_core` must give `status_addr` to `status_data` (registered, every core-domain register of the interface note), `counter_clear` and `stores_ready` (`&engine_ready`),
- `system_idle` then keeps only the SDRAM pins and the LEDs until the SDRAM controller takes them.

## Register slave and bulk port

The spy and replay unit builds its registers (`0x0400` to `0x04FF`) behind this slave port and its SDRAM traffic behind the bulk port. Both run on `clk_sys` and are reset by `rst_sys`.

| Port | Dir (host side) | Meaning |
|---|---|---|
| `reg_valid` | out | held high until `reg_ready`, one access at a time |
| `reg_write`, `reg_addr[15:0]`, `reg_wdata[31:0]` | out | stable while `reg_valid` is high |
| `reg_ready` | in | one cycle, ends the access |
| `reg_rdata[31:0]`, `reg_error` | in | taken with `reg_ready`; `reg_error` answers `BAD_ADDRESS` |

An access that gets no `reg_ready` within 255 cycles is ended with `BAD_ADDRESS`, so a missing slave cannot hang the port.

| Port | Dir (host side) | Meaning |
|---|---|---|
| `bulk_cmd_valid` | out | held until `bulk_cmd_ready` |
| `bulk_cmd_write` | out | 1 `REPLAY_WRITE`, 0 `SPY_READ` |
| `bulk_cmd_address[22:0]`, `bulk_cmd_count[8:0]` | out | SDRAM word address and 1 to 256 words, already range-checked |
| `bulk_cmd_ready` | in | one cycle, takes the command |
| `bulk_verdict_valid`, `bulk_verdict_status[7:0]` | in | one cycle after the command, 0 `OK`, 6 `NOT_FROZEN` or 7 `BUSY` |
| `bulk_rdata_valid`, `bulk_rdata[31:0]`, `bulk_rdata_ready` | in, in, out | `SPY_READ` words, exactly `count` after an `OK` |
| `bulk_wdata_valid`, `bulk_wdata[31:0]`, `bulk_wdata_ready` | out, out, in | `REPLAY_WRITE` words, exactly `count` after an `OK` |

A word moves in every cycle with valid and ready both high. The host side gives a write word every second cycle and takes read words in every cycle.

## Table copy

The register bus answers table reads from its own copy of the tables, 512 words of 32 bits in one block RAM. The module tables take words 0x000 to 0x0FF in table-bus order, `W` and `M` 0x100 to 0x103, the link-to-sector map 0x110 to 0x115 and the road enables 0x120 to 0x12B. The copy is loaded from `tsf_tables_pkg` by an `initial` block and has no reset, like the tables in the core.

The copy is written only with a write that the core has applied. The core side of the bridge flips an `applied` toggle in the cycle of every `tbl_we`. The system side compares the synchronized toggle with the last one it took, and a difference writes the held address and data into the copy. The held write and both toggles keep their values through every reset, so a write whose acknowledge a core reset or a system reset cut still reaches the copy once. After a core reset cuts an access, the bridge waits three more system cycles before it ends the access, so the toggle of a write applied just before the reset arrives before the held write can change. Road enable bits at `NROAD` and above are masked, because the engines never apply them.

## Clock crossings

| Crossing | From, to | Synchronizer | Bound |
|---|---|---|---|
| Receive bytes | `rgmii_rxc`, `clk_sys` | `async_fifo`, 16 entries, gray pointers, reset on both sides | pointer bits 8.0 ns |
| Access request and its address, data and write bit | `clk_sys`, `clk_core` | two flops on the request, data held from before the request until the acknowledge is seen low | request 8.0 ns, data 8.0 ns shorter than two core cycles |
| Acknowledge and read data | `clk_core`, `clk_sys` | two flops on the acknowledge, data held until the request falls | data 8.0 ns |
| Applied toggle | `clk_core`, `clk_sys` | two flops, one toggle per applied table write, address and data held in the system domain | one write per access, each access longer than 20 system cycles |
| Counter clear and link retrain | `clk_sys`, `clk_core` | toggles through two flops and an edge detect | one toggle per write to `CONTROL`, so a toggle is held for a whole request, microseconds |
| `link_up`, `slot_locked`, `sector_lost`, `stores_ready` | `clk_core`, `clk_sys` | two flops, quasi-static | each level held for many cycles |
| `board_id`, `phy_mdio` | pins, `clk_sys` | two flops | static, and MDIO held 256 ns |

The handshake data bound is the one of "Clocks, crossings and resets" for the register and table access. The receive FIFO and the handshake are not yet checked against the routed delays, because the host port is not in the whole image.

## Resets

A system-domain reset steps the boot number, closes the session, drops any request in hand and resets the MAC transmit side and both sides of the receive FIFO. A receive-domain reset resets `mac_rx` and the FIFO on both sides, and a frame cut by it is never delivered, because the next frame starts with its own first flag. A core reset cuts an access in flight, which is answered with `CORE_RESET`, and refuses new core accesses at once while `core_up` is low. The boot number and the `STATUS` bit 4 flag have power-up values and no reset.

## Testbenches

`make tb-host` runs four unit testbenches in Verilator and a four-state run in Icarus, each also with one or two faults planted in copies of one RTL file, which must fail. The five take about three minutes together with `-j2` from a clean build folder, most of it compiling. The record counters belong to the core, but their testbench runs here because they serve the host.

| Target | Testbench | Contents | Planted fault |
|---|---|---|---|
| `tb-host-mac` | `tb/host/tb_mac.sv` | 9 frames of 1 to 1,514 bytes from `mac_tx` through the RGMII cells and back into `mac_rx`, checked at the pins and after the FIFO; 9 frames injected from a PHY clock 100 ppm slow: good, FCS errors, short, long, receive error; receive clock lost in mid-frame | padding to 56 bytes |
| `tb-host-request` | `tb/host/tb_request.sv` | the whole `host_port` from its pins: ARP, `NO_SESSION`, `HELLO`, a write and its retry (answered again, written once), read-back, `OLD_SEQUENCE` on the last number with another op and on a late duplicate, `STALE_BOOT`, three `BAD_REQUEST`s, `BAD_ADDRESS`, `BAD_VALUE` at a ratio of 3.0 and its retry, the MAC counters, an MDIO write and read against a clause 22 PHY model, slave and bulk ports with 256-word transfers each way, frames with a bad FCS, a bad IPv4 checksum or another MAC address left unanswered, `CORE_RESET`, every road enable word in the window, every table word read back against the applied writes and the generated defaults, a table read in a core reset, a system reset between a write and its retry with the old response delivered late and ignored by the host rule, a system reset that cuts a response on the wire, a receive reset inside a request, and a request that starts as a system reset ends | a retry executed again; a table copy that drops every write |
| `tb-host-bridge` | `tb/host/tb_bridge.sv` | `core_bridge` alone: accesses refused within three cycles in a core reset, an access in the first cycle after the reset, reads, locked and unlocked writes, writes cut by a core or a system reset, a read that starts as a system reset cuts the previous one, core and system resets 0 to 3 cycles after a write is applied, every applied write reaching the table copy once, clear and retrain pulses | the core reset ignored; the copy taking only acknowledged writes |
| `tb-host-xstate` | `tb/host/tb_xstate.sv` | the whole `host_port` in Icarus for 20 us after its resets, with every control output sampled on every system edge and none allowed unknown; Icarus reads a copy of the table package cut down to `NROAD` and a copy of `register_bus` whose table copy starts at zero | the transmit byte register without its reset |
| `tb-host-records` | `tb/host/tb_record_counters.sv` | `record_counters` of the core alone: 1,686 random records on four sectors with sync symbols planted in seeds and CRCs, 16-bit wrap, a clear between records and inside one, a core reset inside a record | the parser leaving the trailer before its CRC symbols |

## Resources and timing

`make -j2 ooc-host` places and routes `host_logic` at 167 MHz on placer seeds 1 and 2 and fails on any missed clock. At commit 05e3784 both seeds meet every clock, with `clk_sys` at 175.5 and 178.9 MHz, `rgmii_rxc` at 242.4 and 219.4 MHz and `clk_core` at 292.2 and 288.3 MHz. The unit takes 3,846 `TRELLIS_COMB`, 3,143 `TRELLIS_FF`, 3 `TRELLIS_RAMW` and 2 DP16KD, against the plan's 4,000 logic cells and 6 block RAMs. The steps that got there are in `runs/ooc/2026-12-20-host.md`. With the table copy (commit 96f32da) the unit takes 3,940 `TRELLIS_COMB`, 3,224 `TRELLIS_FF` and 3 DP16KD, and `clk_sys` reaches 168.6 and 164.3 MHz, so seed 2 misses 167 MHz on a frame receiver path that also missed at the commit before the copy (`runs/ooc/2026-12-21-host-table-copy.md`).

## Known issues

* Table writes are applied one entry per slot, so a `WRITE` of 256 table words takes 2.05 ms. The window of three cycles would take three entries a slot with a batch handshake, which is not built.
* A table write cut by a core reset is answered with `CORE_RESET` even when the entry had already been applied. Its read-back returns the applied value.
* A request that arrives while the previous request is still in hand is dropped, not queued, and so is an ARP request while the previous ARP reply still waits to be sent. The host's single outstanding request and its retries make this rare.
* The RGMII I/O cells are not in the out-of-context runs, and the RGMII timing budget rests on assumed PHY and device figures.
* The table copy takes one more block RAM (3 DP16KD for `host_logic`), which the whole image has not been placed with.
* `clk_sys` misses the out-of-context target of 167 MHz on placer seed 2 (164.3 MHz), on a frame receiver path.
* The crossing delays are from the unit placed alone, not from the whole image.
