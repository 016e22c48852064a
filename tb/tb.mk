# testbench runs in Verilator (make verilate, make bench) and in the simulator (make sim), with TEST and SEED

TB_BUILD := $(BUILD)/tb
TB_TOP := barberry_tl_tb
TB_RTL_DIR ?= rtl
TB_RTL := $(TB_RTL_DIR)/tl_pkg.sv $(filter-out $(TB_RTL_DIR)/tl_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*.sv)))
TB_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AND2x2_ASAP7_75t_R.sv sim/OR2x2_ASAP7_75t_R.sv
TB_FILES := tb/tl_model_pkg.sv tb/tb_bench_pkg.sv tb/tb_link_partner.sv tb/tb_adapter.sv \
            tb/tb_cfg_driver.sv tb/tb_power_driver.sv tb/barberry_tl_tb.sv
TB_RUNS := workload latency linerate reset_tl reset_cfg power config_race errors teardown skew registers paths hol framing \
  hopid_move unsynced_fill count_ahead count_sync

# runs that fail on the current design and stay out of TB_RUNS and the sign-off bench until it changes
TB_FAILING :=
TB_PERIOD := +period_ns=0.7407
TB_DEFINES := +define+BENCH_RTL
TB_VFLAGS := --x-initial unique --x-assign unique $(TB_DEFINES)
TB_VERILATOR := $(TB_BUILD)/verilator/V$(TB_TOP)
TEST ?= workload
SEED ?= 1

$(TB_VERILATOR): $(TB_RTL) $(TB_MODELS) $(TB_FILES) tb/tb_runs.svh tb/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(TB_VFLAGS) \
	  --top-module $(TB_TOP) -Itb --Mdir $(TB_BUILD)/verilator $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || (tail -n 40 $(TB_BUILD)/verilator.log; false)

.PHONY: verilate sim bench
verilate: $(TB_VERILATOR)
	$(TB_VERILATOR) +test=$(TEST) +seed=$(SEED) $(TB_PERIOD) > $(TB_BUILD)/$(TEST).log 2>&1; \
	  tail -n 30 $(TB_BUILD)/$(TEST).log; grep -v '^- ' $(TB_BUILD)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

sim:
	mkdir -p $(TB_BUILD)/sim
	$(SIM) --timescale 1ns/1ps -Itb $(TB_DEFINES) --top $(TB_TOP) --seed $(SEED) $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
	  +test=$(TEST) +seed=$(SEED) $(TB_PERIOD) > $(TB_BUILD)/sim/$(TEST).log 2>&1; \
	  tail -n 30 $(TB_BUILD)/sim/$(TEST).log; grep -v '^- ' $(TB_BUILD)/sim/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

bench: $(TB_VERILATOR)
	@failed=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_VERILATOR) +test=$$run +seed=$(SEED) $(TB_PERIOD) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -n 1); \
	  printf '%-12s %-11s %5.1f s  %s\n' $$run "$$verdict" $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH ERROR' $(TB_BUILD)/$$run.log)"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
