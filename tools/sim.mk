# FOUR-STATE SIMULATION (Poppy)
# sim-poppy runs the testbench runs of design.json in Poppy; xcheck is the
# short test that no control output is X or Z after reset.
POPPY := poppy
POPPY_DIR := build/poppy
POPPY_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 --build-threads 4 --cache $(POPPY_DIR)/cache
POPPY_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 512x16 64x64 256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
POPPY_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' '%')

.PHONY: sim-poppy xcheck

sim-poppy:
	@mkdir -p $(POPPY_DIR)
	@failed=0; for run in $(POPPY_RUNS); do \
		args=$$(echo $$run | tr '%' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		$(POPPY) sim $(POPPY_FLAGS) $(POPPY_MODELS) $(RTL) tb/epr_model_pkg.sv tb/chert_epr_tb.sv \
			--top chert_epr_tb $$args +period_ns=8.0 > $(POPPY_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/$$name.log | tail -1); \
		echo "$$name: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

xcheck:
	@mkdir -p $(POPPY_DIR)
	$(POPPY) sim $(POPPY_FLAGS) $(POPPY_MODELS) $(RTL) tb/chert_epr_xcheck_tb.sv --top chert_epr_xcheck_tb \
		> $(POPPY_DIR)/xcheck.log 2>&1 || { tail -5 $(POPPY_DIR)/xcheck.log; exit 1; }
	@grep 'XCHECK PASS' $(POPPY_DIR)/xcheck.log

# Directed runs that see or steer state inside the design, with the probes
# built in. cfg_table looks for unknown bits, so it runs here alone.
POPPY_PROBE_RUNS := tx_reset_edge rx_reset_edge nrdy_reset_edge event_reset_edge cfg_table

.PHONY: sim-poppy-probes

sim-poppy-probes:
	@mkdir -p $(POPPY_DIR)
	@failed=0; for name in $(POPPY_PROBE_RUNS); do \
		$(POPPY) sim $(POPPY_FLAGS) -DEPR_PROBES $(POPPY_MODELS) $(RTL) tb/epr_model_pkg.sv tb/epr_probes.sv tb/chert_epr_tb.sv \
			--top chert_epr_tb +test=$$name +period_ns=8.0 > $(POPPY_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/$$name.log | tail -1); \
		echo "test=$$name: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

# The Makefile's name for the four-state bench runs.
.PHONY: bench-four-state
bench-four-state: sim-poppy sim-poppy-probes

# The Makefile's name for the four-state runs with probes, which CI runs.
.PHONY: bench-probes-four-state
bench-probes-four-state: sim-poppy-probes
