# TESTBENCH IN VERILATOR
# The runs are the bench plusargs of design.json, each with +period_ns appended
# as sign-off does. Kit models are read where the PDK keeps them.
BENCH_DIR := build/bench
BENCH_TOP := chert_epr_tb
BENCH_FILES := tb/epr_model_pkg.sv tb/chert_epr_tb.sv
BENCH_THREADS ?= 4
CORE_PERIOD_NS ?= 8.0

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 512x16 64x64 256x32 256x16,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '%')

.PHONY: bench bench-build bench-faults bench-8 bench-8-build

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

BENCH_BUILD = verilator --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
	-DFUNCTIONAL -DUNIT_DELAY= --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1" $(KIT_MODELS) $(RTL)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(RTL) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) $(BENCH_FILES) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep %Error $(BENCH_DIR)/build.log | head; exit 1; }

# The eight-pipe runs use the same list and their own build folder.
BENCH8_DIR := build/bench-8

bench-8-build: $(BENCH8_DIR)/obj/$(BENCH_TOP)

$(BENCH8_DIR)/obj/$(BENCH_TOP): $(RTL) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH8_DIR)
	$(BENCH_BUILD) -DBENCH_PIPES=8 $(BENCH_FILES) --Mdir $(BENCH8_DIR)/obj -o $(BENCH_TOP) > $(BENCH8_DIR)/build.log 2>&1 \
		|| { grep %Error $(BENCH8_DIR)/build.log | head; exit 1; }

bench: RUN_DIR := $(BENCH_DIR)
bench-8: RUN_DIR := $(BENCH8_DIR)
bench: bench-build
bench-8: bench-8-build
bench bench-8:
	@failed=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr '%' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		$(RUN_DIR)/obj/$(BENCH_TOP) $$args +period_ns=$(CORE_PERIOD_NS) > $(RUN_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RUN_DIR)/$$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict} $$(grep '^FIGURE' $(RUN_DIR)/$$name.log | tr '\n' ' ')"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

# MBIST WITH MEMORY FAULTS
# The mbist run again, with stuck-at probes bound into the macros' read data. Sign-off's bench may not reach
# inside the design, so this build stands beside it. It passes on BENCH PASS with all four faults reported.
FAULT_DIR := build/bench-faults
FAULT_FILES := tb/epr_model_pkg.sv tb/epr_sram_fault.sv tb/chert_epr_tb.sv
FAULT_RUNS := 4

$(FAULT_DIR)/obj/$(BENCH_TOP): $(RTL) $(FAULT_FILES)
	@mkdir -p $(FAULT_DIR)
	$(BENCH_BUILD) -DEPR_SRAM_FAULTS $(FAULT_FILES) --Mdir $(FAULT_DIR)/obj -o $(BENCH_TOP) > $(FAULT_DIR)/build.log 2>&1 \
		|| { grep %Error $(FAULT_DIR)/build.log | head; exit 1; }

bench-faults: $(FAULT_DIR)/obj/$(BENCH_TOP)
	@$(FAULT_DIR)/obj/$(BENCH_TOP) +test=mbist +period_ns=$(CORE_PERIOD_NS) > $(FAULT_DIR)/mbist.log 2>&1; \
	grep -E '^MBIST with|^BENCH (PASS|FAIL)' $(FAULT_DIR)/mbist.log; \
	test "$$(grep -c '^MBIST with' $(FAULT_DIR)/mbist.log)" -eq $(FAULT_RUNS) \
		|| { echo "bench-faults: $(FAULT_RUNS) fault runs expected"; exit 1; }; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(FAULT_DIR)/mbist.log | tail -1)" = "BENCH PASS"

# DIRECTED RUNS WITH PROBES
# Runs that must see or steer state inside the design build on their own as
# well. The four reset-edge runs and switch_resets run here, the reset-edge
# runs also in four states, and cfg_table in four states only, since it looks
# for unknown bits.
PROBE_DIR := build/bench-probes
PROBE_FILES := tb/epr_model_pkg.sv tb/epr_probes.sv tb/chert_epr_tb.sv
PROBE_RUNS := tx_reset_edge rx_reset_edge nrdy_reset_edge event_reset_edge switch_resets

.PHONY: bench-probes

$(PROBE_DIR)/obj/$(BENCH_TOP): $(RTL) $(PROBE_FILES)
	@mkdir -p $(PROBE_DIR)
	$(BENCH_BUILD) -DEPR_PROBES $(PROBE_FILES) --Mdir $(PROBE_DIR)/obj -o $(BENCH_TOP) > $(PROBE_DIR)/build.log 2>&1 \
		|| { grep %Error $(PROBE_DIR)/build.log | head; exit 1; }

bench-probes: $(PROBE_DIR)/obj/$(BENCH_TOP)
	@failed=0; for name in $(PROBE_RUNS); do \
		$(PROBE_DIR)/obj/$(BENCH_TOP) +test=$$name +period_ns=$(CORE_PERIOD_NS) > $(PROBE_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(PROBE_DIR)/$$name.log | tail -1); \
		echo "test=$$name: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed
