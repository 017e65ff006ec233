SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_PERIOD ?= +period_ns=1.25

SIM_RTL := $(wildcard rtl/models/*.sv) $(wildcard rtl/lib/*.sv) $(wildcard rtl/link/*.sv) $(wildcard rtl/top/*.sv)
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TB := tb/mtr_tb_pkg.sv tb/mtr_tb.sv tb/sram_pin_monitor.sv
SIM_TOP := mtr_tb

# one line per run, as the testbench takes them; test=scan_hold needs the macro pin
# monitors, which are bound inside the design, so the designs' bench lists leave it out
SIM_RUNS := \
	+test=workload \
	+test=latency \
	+test=rules \
	+test=conflict \
	+test=overflow \
	+test=counterexamples \
	+test=timeout \
	+test=registers \
	+test=resets@+verilator+rand+reset+2@+verilator+seed+11 \
	+test=tap \
	+test=scan_hold \
	+test=mbist_fault@+sram_fault_path=u_link3.*g_bank[5].u_bank@+sram_fault_addr=77@+sram_fault_bit=9@+sram_stuck1_path=u_link@+sram_stuck1_addr=45@+sram_stuck1_bit=62 \
	+test=mbist_fault@+sram_fault_path=u_macro@+sram_fault_addr=50@+sram_fault_bit=17

SIM_BIN := $(SIM_DIR)/obj/$(SIM_TOP)

.PHONY: sim sim-one sim-build sim4 sim4-variants sim-tap-variants cases

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_TB)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
		-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--Mdir $(SIM_DIR)/obj -o $(SIM_TOP) $(SIM_KIT) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
		args=$$(echo $$run | tr '@' ' '); \
		name=$$(echo $$run | tr '@' ',' | sed 's/+//g'); \
		start=$$(date +%s.%N); \
		$(SIM_BIN) $$args $(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
		result=$$(grep '^BENCH ' $(SIM_DIR)/$$name.log | tail -1); \
		printf '%-60s %-12s %6.1f s\n' "$$name" "$${result:-no verdict}" $$(echo "$$end - $$start" | bc); \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

sim-one: $(SIM_BIN)
	$(SIM_BIN) +test=$(TEST) $(ARGS) $(SIM_PERIOD) | tee $(SIM_DIR)/$(TEST).log
	@[ "$$(grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -1)" = "BENCH PASS" ]

cases:
	cd model && python3 gen_cases.py --out ../tests/cases

# four-state reset run; SIM4_RUN comes from the tool include
sim4:
	@mkdir -p $(SIM_DIR)/four_state
	@[ -n "$(SIM4_RUN)" ] || { echo "SIM4_RUN is not defined in tools/tools.mk"; exit 1; }
	printf '%s\n' $(SIM_KIT) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/four_state/files.f
	$(call SIM4_RUN,$(SIM_DIR)/four_state/files.f,$(SIM_TOP),+test=resets +period_ns=1.25) \
		> $(SIM_DIR)/four_state/run.log 2>&1 || { tail -20 $(SIM_DIR)/four_state/run.log; exit 1; }
	@[ "$$(grep -c 'unknown after reset' $(SIM_DIR)/four_state/run.log)" = 0 ]
	@[ "$$(grep -v '^- ' $(SIM_DIR)/four_state/run.log | tail -1)" = "BENCH PASS" ]

# Each patch in tests/variants breaks a copy of the TAP on purpose. Its second
# line names the message that the tap run must print, and the target passes only
# if every variant builds and its tap run fails with that message.
TAP_VARIANTS := $(wildcard tests/variants/jtag_tap_*.patch)
TAP_VARIANT_DIR := $(BUILD)/sim_tap_variants

sim-tap-variants:
	@[ -n "$(TAP_VARIANTS)" ] || { echo "no TAP variants in tests/variants"; exit 1; }
	@failed=0; \
	for patch in $(TAP_VARIANTS); do \
		name=$$(basename $$patch .patch); \
		dir=$(TAP_VARIANT_DIR)/$$name; \
		expected=$$(sed -n '2s/^expect: //p' $$patch); \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp rtl/top/jtag_tap.sv $$dir/jtag_tap.sv; \
		if [ -z "$$expected" ]; then \
			echo "$$name: no expected message on its second line"; failed=1; continue; \
		fi; \
		if ! patch -s $$dir/jtag_tap.sv < $$patch > $$dir/patch.log 2>&1; then \
			echo "$$name: patch does not apply"; failed=1; continue; \
		fi; \
		start=$$(date +%s); \
		if ! verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) \
			-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
			--Mdir $$dir/obj -o $(SIM_TOP) $(SIM_KIT) $(filter-out rtl/top/jtag_tap.sv,$(SIM_RTL)) $$dir/jtag_tap.sv \
			$(SIM_TB) > $$dir/build.log 2>&1; then \
			echo "$$name: build failed, see $$dir/build.log"; failed=1; continue; \
		fi; \
		$$dir/obj/$(SIM_TOP) +test=tap $(SIM_PERIOD) > $$dir/run.log 2>&1; \
		last=$$(grep -v '^- ' $$dir/run.log | grep '^BENCH ' | tail -1); \
		hits=$$(grep -cF "$$expected" $$dir/run.log); \
		seconds=$$(( $$(date +%s) - start )); \
		if [ "$$last" != "BENCH FAIL" ]; then \
			echo "$$name: tap run ended with '$${last:-no verdict}', the variant went unseen"; failed=1; \
		elif [ "$$hits" = 0 ]; then \
			echo "$$name: tap run failed, but without '$$expected'"; grep '^ERROR' $$dir/run.log | head -5; failed=1; \
		else \
			echo "$$name: caught, $$hits errors with '$$expected', $$(grep -c '^ERROR' $$dir/run.log) in all ($$seconds s)"; \
			grep -F "$$expected" $$dir/run.log | head -2; \
		fi; \
	done; \
	exit $$failed

# the same for the four-state resets run, whose TAP variants must print the
# message that sim4 looks for
SIM4_VARIANTS := $(wildcard tests/variants/four_state_jtag_tap_*.patch)

sim4-variants:
	@[ -n "$(SIM4_VARIANTS)" ] || { echo "no four-state variants in tests/variants"; exit 1; }
	@[ -n "$(SIM4_RUN)" ] || { echo "SIM4_RUN is not defined in tools/tools.mk"; exit 1; }
	@failed=0; \
	for patch in $(SIM4_VARIANTS); do \
		name=$$(basename $$patch .patch); \
		dir=$(TAP_VARIANT_DIR)/$$name; \
		expected=$$(sed -n '2s/^expect: //p' $$patch); \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp rtl/top/jtag_tap.sv $$dir/jtag_tap.sv; \
		if [ -z "$$expected" ]; then \
			echo "$$name: no expected message on its second line"; failed=1; continue; \
		fi; \
		if ! patch -s $$dir/jtag_tap.sv < $$patch > $$dir/patch.log 2>&1; then \
			echo "$$name: patch does not apply"; failed=1; continue; \
		fi; \
		printf '%s\n' $(SIM_KIT) $(filter-out rtl/top/jtag_tap.sv,$(SIM_RTL)) $$dir/jtag_tap.sv $(SIM_TB) > $$dir/files.f; \
		$(call SIM4_RUN,$$dir/files.f,$(SIM_TOP),+test=resets +period_ns=1.25) > $$dir/run.log 2>&1; \
		last=$$(grep '^BENCH ' $$dir/run.log | tail -1); \
		hits=$$(grep -cF "$$expected" $$dir/run.log); \
		if [ "$$last" != "BENCH FAIL" ]; then \
			echo "$$name: resets run ended with '$${last:-no verdict}', the variant went unseen"; failed=1; \
		elif [ "$$hits" = 0 ]; then \
			echo "$$name: resets run failed, but without '$$expected'"; grep '^ERROR' $$dir/run.log | head -5; failed=1; \
		else \
			echo "$$name: caught, $$hits errors with '$$expected', $$(grep -c '^ERROR' $$dir/run.log) in all"; \
			grep -F "$$expected" $$dir/run.log | head -2; \
		fi; \
	done; \
	exit $$failed
