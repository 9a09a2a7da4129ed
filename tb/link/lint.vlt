`verilator_config
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/lane_merge.sv" -match "*'event_ctrl'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/hit_convert.sv" -match "*'tbl_data'*"
