# RGMII HOST PEER
HOSTCASES_BUILD := $(BUILD)/hostcases
PEER_SOURCES := tb/host/peer/rgmii_phy.sv tb/host/peer/rgmii_peer.sv
PEER_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint \
	-Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: tb-host-peer

$(HOSTCASES_BUILD)/peer/obj/peer_selftest: $(PEER_SOURCES) tb/host/peer/board_responder.sv tb/host/peer/peer_selftest.sv
	@mkdir -p $(@D)
	$(PEER_VERILATOR) --top-module peer_selftest -Mdir $(@D) -o peer_selftest $^ > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# The clean run must pass, and each planted fault must fail with its own cause
PEER_FAULTS := \
	"phy_fault_accept_bad_fcs|a frame with a wrong FCS was accepted" \
	"peer_fault_ignore_boot|responses ignored, expected the old boot" \
	"peer_fault_new_sequence_on_retry|retried write executed"

tb-host-peer: $(HOSTCASES_BUILD)/peer/obj/peer_selftest
	@cd $(HOSTCASES_BUILD)/peer; status=0; \
	./obj/peer_selftest > clean.log 2>&1; \
	if grep -q "^PASS peer_selftest" clean.log && ! grep -q "ERROR" clean.log; then echo "ok   peer self-test passes"; \
	else grep "ERROR\|FAIL" clean.log | head -20; echo "FAIL peer self-test, log $(HOSTCASES_BUILD)/peer/clean.log"; status=1; fi; \
	for entry in $(PEER_FAULTS); do \
		fault=$${entry%%|*}; cause=$${entry#*|}; \
		./obj/peer_selftest +$$fault=1 > $$fault.log 2>&1; \
		if grep -q "^PASS" $$fault.log; then echo "FAIL planted $$fault passed"; status=1; \
		elif ! grep -q "$$cause" $$fault.log; then echo "FAIL planted $$fault failed without: $$cause"; status=1; \
		else echo "ok   planted $$fault fails: $$(grep -m1 "$$cause" $$fault.log | sed 's/^.*ERROR //')"; fi; \
	done; \
	exit $$status

# HOST CASES AT THE TOP LEVEL
# The top-level testbench with the board around the top: the host behind its PHY and the SDRAM.
HOSTCASES_SOURCES := $(PEER_SOURCES) tb/sdram/sdram_model.sv tb/top/host_board.sv tb/top/tb_top.sv
HOSTCASES_INCLUDES := tb/top/host_cases.svh tb/top/host_case_tasks.svh tb/top/host_spy_decode.svh tb/top/tb_top_dut.svh
HOSTCASES_JOBS ?= 2

.PHONY: tb-host-cases tb-host-faults tb-host-status

$(HOSTCASES_BUILD)/top/obj/tb_host: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(HOSTCASES_SOURCES) $(HOSTCASES_INCLUDES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -j $(HOSTCASES_JOBS) +define+DUT=host_board -Mdir $(@D) -o tb_host $(SIM_MODELS) $(RTL_PACKAGES) \
		$(RTL_SOURCES) $(HOSTCASES_SOURCES) > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

tb-host-status:
	$(PYTHON) tb/top/host_cases.py status

# A case whose parts are not built yet is listed as not run with its reason, and a simulator is
# then built only when some case needs it.
HOSTCASES_RUN = $(PYTHON) tb/top/host_cases.py $(1) --simulator $(HOSTCASES_BUILD)/top/obj/tb_host \
	--small-ring-simulator $(HOSTCASES_BUILD)/small_ring/obj/tb_host --build $(HOSTCASES_BUILD) --jobs $(HOSTCASES_JOBS)

define HOSTCASES_SIMULATORS
	@ready=$$($(PYTHON) tb/top/host_cases.py status | grep '^ready'); \
	if echo "$$ready" | grep -qv 'spy_ring_wrap$$' && test -n "$$ready"; then \
		$(MAKE) --no-print-directory $(HOSTCASES_BUILD)/top/obj/tb_host || echo "host cases: testbench build failed"; fi; \
	if echo "$$ready" | grep -q 'spy_ring_wrap$$'; then \
		$(MAKE) --no-print-directory $(HOSTCASES_BUILD)/small_ring/obj/tb_host || echo "host cases: small-ring build failed"; fi
endef

tb-host-cases:
	$(HOSTCASES_SIMULATORS)
	$(call HOSTCASES_RUN,run)

tb-host-faults:
	$(HOSTCASES_SIMULATORS)
	$(call HOSTCASES_RUN,faults)

# The short cases, about two minutes on two cores, for the top-level stage of CI
HOSTCASES_CI := host_retry_not_executed_twice host_late_response_previous_boot host_old_sequence_other_op \
	output_links_in_core_reset \
	host_link_sector_map host_access_after_system_reset host_reference_stop_in_core_access \
	host_system_reset_keeps_counters host_system_reset_keeps_link host_mdio_registers_system_reset \
	spy_first_slot_after_lock replay_reference_stop

.PHONY: tb-host-ci

# None of them needs the small-ring build, so only the board testbench is built, on more cores.
tb-host-ci: HOSTCASES_JOBS = 8
tb-host-ci:
	@$(MAKE) --no-print-directory HOSTCASES_JOBS=8 $(HOSTCASES_BUILD)/top/obj/tb_host || echo "host cases: testbench build failed"
	$(call HOSTCASES_RUN,run) $(addprefix --case ,$(HOSTCASES_CI))

# The peer against the host port unit, with the receive timing of the pin plan. The planted fault
# puts the receive data behind the clock edge, and the board must then hear nothing.
PEER_PORT_SOURCES := rtl/tsf_pkg.sv rtl/generated/tsf_tables_pkg.sv rtl/host/host_pkg.sv rtl/common/sync2.sv \
	rtl/common/async_fifo.sv rtl/host/mac_rx.sv rtl/host/mac_tx.sv rtl/host/frame_receive.sv \
	rtl/host/frame_transmit.sv rtl/host/request_engine.sv rtl/host/register_bus.sv rtl/host/core_bridge.sv \
	rtl/host/mdio_master.sv rtl/host/host_buffer.sv rtl/host/host_logic.sv sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v \
	sim/ecp5/DELAYG.v rtl/host/rgmii_io.sv rtl/host/host_port.sv $(PEER_SOURCES) tb/host/peer/peer_host_port.sv

.PHONY: tb-host-peer-port

$(HOSTCASES_BUILD)/port/obj/peer_host_port: $(PEER_PORT_SOURCES)
	@mkdir -p $(@D)
	$(PEER_VERILATOR) -Wno-MULTIDRIVEN --top-module peer_host_port -Mdir $(@D) -o peer_host_port $^ > $(@D)/build.log 2>&1 \
		|| { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

$(HOSTCASES_BUILD)/port_fault/obj/peer_host_port: $(PEER_PORT_SOURCES)
	@mkdir -p $(@D)
	$(PEER_VERILATOR) -Wno-MULTIDRIVEN +define+PEER_LATE_DATA --top-module peer_host_port -Mdir $(@D) -o peer_host_port \
		$^ > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

tb-host-peer-port: $(HOSTCASES_BUILD)/port/obj/peer_host_port $(HOSTCASES_BUILD)/port_fault/obj/peer_host_port
	@status=0; \
	$(HOSTCASES_BUILD)/port/obj/peer_host_port > $(HOSTCASES_BUILD)/port/clean.log 2>&1; \
	if grep -q "^PASS peer_host_port" $(HOSTCASES_BUILD)/port/clean.log && ! grep -q "ERROR" $(HOSTCASES_BUILD)/port/clean.log; \
	then echo "ok   peer against the host port passes"; \
	else grep "ERROR\|FAIL" $(HOSTCASES_BUILD)/port/clean.log | head -20; echo "FAIL peer against the host port"; status=1; fi; \
	$(HOSTCASES_BUILD)/port_fault/obj/peer_host_port > $(HOSTCASES_BUILD)/port_fault/fault.log 2>&1; \
	if grep -q "^PASS" $(HOSTCASES_BUILD)/port_fault/fault.log; then echo "FAIL late receive data passed"; status=1; \
	elif ! grep -q "no ARP reply" $(HOSTCASES_BUILD)/port_fault/fault.log; then echo "FAIL late receive data failed without: no ARP reply"; status=1; \
	else echo "ok   late receive data fails: no ARP reply"; fi; \
	exit $$status

# The ring case runs on a build whose SDRAM package has a ring of 0x1000 words, because the ring of
# the note needs 205 ms of traffic to wrap. The copy must differ from the package, or the build stops.
$(HOSTCASES_BUILD)/small_ring/sdram_pkg.sv: rtl/sdram/sdram_pkg.sv
	@mkdir -p $(@D)
	sed "s/RING_END *= 23'h7C0000;/RING_END     = 23'h001000;/" $< > $@
	! cmp -s $< $@

$(HOSTCASES_BUILD)/small_ring/obj/tb_host: $(RTL_PACKAGES) $(RTL_SOURCES) $(SIM_MODELS) $(HOSTCASES_SOURCES) \
		$(HOSTCASES_INCLUDES) $(HOSTCASES_BUILD)/small_ring/sdram_pkg.sv
	@mkdir -p $(@D)
	$(TB_VERILATOR) -j $(HOSTCASES_JOBS) +define+DUT=host_board -Mdir $(@D) -o tb_host $(SIM_MODELS) \
		$(filter-out rtl/sdram/sdram_pkg.sv,$(RTL_PACKAGES)) $(HOSTCASES_BUILD)/small_ring/sdram_pkg.sv \
		$(RTL_SOURCES) $(HOSTCASES_SOURCES) > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

# The spy record reader on generated records with interleaved chunks; a changed expected word must
# be caught.
.PHONY: tb-host-spy-reader

$(HOSTCASES_BUILD)/spy_test/obj/host_spy_test: tb/top/host_spy_test.sv tb/top/host_spy_decode.svh
	@mkdir -p $(@D)
	$(PEER_VERILATOR) --top-module host_spy_test -Itb/top -Mdir $(@D) -o host_spy_test tb/top/host_spy_test.sv \
		> $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

tb-host-spy-reader: $(HOSTCASES_BUILD)/spy_test/obj/host_spy_test
	@$(PYTHON) tb/top/host_cases.py spytest --build $(HOSTCASES_BUILD)/spy_test
	@cd $(HOSTCASES_BUILD)/spy_test; status=0; \
	./obj/host_spy_test +spy_test=spy_test.txt > clean.log 2>&1; \
	if grep -q "^PASS host_spy_test" clean.log; then echo "ok   $$(grep '^PASS' clean.log)"; \
	else grep "ERROR\|FAIL" clean.log | head; echo "FAIL spy record reader"; status=1; fi; \
	./obj/host_spy_test +spy_test=spy_test.txt +host_fault=spy_word > fault.log 2>&1; \
	if grep -q "^PASS" fault.log || ! grep -q "spy record of event" fault.log; then echo "FAIL changed spy word not caught"; status=1; \
	else echo "ok   changed spy word caught: $$(grep -m1 'spy record of event' fault.log | sed 's/^ERROR host: //')"; fi; \
	exit $$status
