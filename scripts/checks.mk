# PROJECT CHECKS
# The checks of the test, clock, area and grid targets that sign-off does not make. They read the final
# layout unless CHECK_STAGE names a flow result, as in make checks CHECK_STAGE=9_shift_hold.
include tools/checks.mk

CHECKS := build/checks
CASES := $(CHECKS)/cases

# INPUTS
ifdef CHECK_STAGE
CHECK_DB ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_DEF ?= $(RESULTS)/$(CHECK_STAGE).def
CHECK_SPEF ?=
endif
CHECK_DB ?= $(FINAL)/final.odb
CHECK_DEF ?= $(FINAL)/final.def
CHECK_SPEF ?= $(wildcard $(FINAL)/final.spef)
FLOORPLAN_DB ?= $(RESULTS)/3_scan_flops.odb
CHECK_NAME := $(basename $(notdir $(CHECK_DB)))
CHECK_OUT ?= $(CHECKS)/$(CHECK_NAME)
CHECK_NETLIST ?= $(CHECK_OUT)/netlist.v
CHECK_VCD_DIR ?= $(CHECK_OUT)
UTILIZATION_DEF ?= $(CHECKS)/floorplan/3_scan_flops.def

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 512x16 64x64 256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
NETLIST_BENCH := tests/chert_epr_netlist_tb.sv
NETLIST_RUN = $(CHECK_SIM) $(KIT_MODELS) $(CHECK_NETLIST) tb/epr_sram_fault.sv $(NETLIST_BENCH) $(NETLIST_EXTRA) \
	--top chert_epr_netlist_tb
CHECK_CHAINS ?= $(FINAL)/$(TOP)_chains.txt

# LIMITS
MACROS := 17
SKEW_LIMIT_NS := 0.6
UTILIZATION_TARGET_PCT := 62
UTILIZATION_TOLERANCE_PCT ?= 2
HOLD_SHARE_LIMIT_PCT := 2
CHAIN_BALANCE_PCT := 1
SCAN_WIRING_LIMIT_PCT := 5
SUPPLY_VOLTS := 1.2
DROP_LOAD_SCALE := 1.25
DROP_LIMIT_PCT := 2
DROP_GROUPS ?= A B

CHECK_TARGETS := check-scan-shift check-mbist check-mbist-fault check-svf check-svf-fault check-skew check-utilization \
	check-hold-share check-chain-balance check-scan-wiring check-drop-mbist

.PHONY: checks checks-selftest $(CHECK_TARGETS) check-netlist check-activity check-floorplan-def svf

# Inputs are never prerequisites, because the flow's own rules would rebuild them. Each step tests that its
# input is there, and a view is written again when the file it comes from is another one or has changed.
need = test -f $(1) || { echo "FAIL  missing input $(1)"; exit 1; }
signature = $$(realpath $(1)) $$(stat -c %Y $(1))
stale = [ ! -f $(1) ] || [ "$$(cat $(1).from 2>/dev/null)" != "$(call signature,$(2))" ]
mark = echo "$(call signature,$(2))" > $(1).from

# A tool run passes when the tool ends well and its last line is a PASS verdict. The verdict and figure
# lines are shown, or the log's tail when there are none.
verdict = status=$$?; grep -E '^(PASS|FAIL)  |: (PASS|FAIL)$$|^(load|parasitics): ' $(1) || tail -20 $(1); \
	test $$status -eq 0 && tail -1 $(1) | grep -q ': PASS$$'

# Every check runs even when an earlier one failed; the last line counts them.
checks:
	@passed=0; failed=0; for check in $(CHECK_TARGETS) xcheck; do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "$$check: FAILED"; fi; \
	done; echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# NETLIST, ACTIVITY AND FLOORPLAN VIEWS
check-netlist:
ifeq ($(CHECK_NETLIST),$(CHECK_OUT)/netlist.v)
	@$(call need,$(CHECK_DB))
	@if $(call stale,$(CHECK_NETLIST),$(CHECK_DB)); then mkdir -p $(CHECK_OUT); echo "netlist of $(CHECK_DB)"; \
		DB=$(CHECK_DB) NETLIST_OUT=$(CHECK_NETLIST) $(CHECK_PNR) scripts/write_views.tcl > $(CHECK_OUT)/netlist.log 2>&1 \
		|| { rm -f $(CHECK_NETLIST); tail -5 $(CHECK_OUT)/netlist.log; exit 1; }; \
		$(call mark,$(CHECK_NETLIST),$(CHECK_DB)); fi
else
	@$(call need,$(CHECK_NETLIST))
endif

# Each MBIST group's activity is a window of its run on the netlist of the same database.
group_bits = $(if $(filter A,$(1)),1,$(if $(filter B,$(1)),2,4))

check-activity: check-netlist
	@mkdir -p $(CHECK_VCD_DIR)
	@$(foreach group,$(DROP_GROUPS), \
		if $(call stale,$(CHECK_VCD_DIR)/mbist_$(group).vcd,$(CHECK_NETLIST)) || \
		   [ $(NETLIST_BENCH) -nt $(CHECK_VCD_DIR)/mbist_$(group).vcd ]; then \
			echo "MBIST group $(group) activity"; \
			$(NETLIST_RUN) +test=mbist +groups=$(call group_bits,$(group)) +vcd=$(CHECK_VCD_DIR)/mbist_$(group).vcd \
				> $(CHECK_VCD_DIR)/mbist_$(group).log 2>&1; \
			grep '^VCD ' $(CHECK_VCD_DIR)/mbist_$(group).log || { tail -10 $(CHECK_VCD_DIR)/mbist_$(group).log; \
				rm -f $(CHECK_VCD_DIR)/mbist_$(group).vcd; exit 1; }; \
			$(call mark,$(CHECK_VCD_DIR)/mbist_$(group).vcd,$(CHECK_NETLIST)); \
		fi;)

check-floorplan-def:
ifeq ($(UTILIZATION_DEF),$(CHECKS)/floorplan/3_scan_flops.def)
	@$(call need,$(FLOORPLAN_DB))
	@if $(call stale,$(UTILIZATION_DEF),$(FLOORPLAN_DB)); then mkdir -p $(CHECKS)/floorplan; \
		DB=$(FLOORPLAN_DB) DEF_OUT=$(UTILIZATION_DEF) $(CHECK_PNR) scripts/write_views.tcl > $(CHECKS)/floorplan/def.log 2>&1 \
		|| { rm -f $(UTILIZATION_DEF); tail -5 $(CHECKS)/floorplan/def.log; exit 1; }; \
		$(call mark,$(UTILIZATION_DEF),$(FLOORPLAN_DB)); fi
else
	@$(call need,$(UTILIZATION_DEF))
endif

# SCAN SHIFT
# The chains are filled with 0, then the flush pattern is loaded and unloaded, all at the lengths of the
# chain description. The script predicts the unloaded stream and every element's loaded bit from the
# description alone, and the chain watch reads those elements by the names it lists. link_rst_n is held low
# throughout, which the Integration note's Scan section allows the tester.
check-scan-shift: NETLIST_EXTRA = $(CHECK_OUT)/chain_watch.sv
check-scan-shift: check-netlist
	@$(call need,$(CHECK_CHAINS))
	@mkdir -p $(CHECK_OUT)
	@plan=$$(python3 scripts/check_netlist_sim.py cycles --chains-file $(CHECK_CHAINS)) || { echo "$$plan"; exit 1; }; \
	python3 scripts/check_netlist_sim.py watch --chains-file $(CHECK_CHAINS) --out $(CHECK_OUT)/chain_watch.sv || exit 1; \
	set -- $$plan; \
	$(NETLIST_RUN) +test=scan_shift +fill_cycles=$$1 +load_cycles=$$2 +shift_cycles=$$3 > $(CHECK_OUT)/scan_shift.log 2>&1; \
	status=$$?; \
	python3 scripts/check_netlist_sim.py scan --netlist $(CHECK_NETLIST) --chains-file $(CHECK_CHAINS) \
		--log $(CHECK_OUT)/scan_shift.log; judged=$$?; \
	test $$status -eq 0 || { echo "FAIL  the simulation ended with status $$status"; tail -5 $(CHECK_OUT)/scan_shift.log; }; \
	test $$status -eq 0 -a $$judged -eq 0

# MBIST
check-mbist: check-netlist
	@mkdir -p $(CHECK_OUT)
	@$(NETLIST_RUN) +test=mbist > $(CHECK_OUT)/mbist.log 2>&1; status=$$?; \
	python3 scripts/check_netlist_sim.py mbist --netlist $(CHECK_NETLIST) --log $(CHECK_OUT)/mbist.log --macros $(MACROS); \
	judged=$$?; \
	test $$status -eq 0 || { echo "FAIL  the simulation ended with status $$status"; tail -5 $(CHECK_OUT)/mbist.log; }; \
	test $$status -eq 0 -a $$judged -eq 0

# Group A again with one read bit of bank 2's data_lo stuck at 0, which must raise fail flag 6 alone.
FAULT_SITE ?= u_bank2.u_data_lo
FAULT_FLAG ?= 6
FAULT_GROUPS ?= 1

check-mbist-fault: check-netlist
	@mkdir -p $(CHECK_OUT)
	@$(NETLIST_RUN) +test=mbist +groups=$(FAULT_GROUPS) +limit=7000 +fault=$(FAULT_SITE) +fault_level=0 \
		> $(CHECK_OUT)/mbist_fault.log 2>&1; status=$$?; \
	python3 scripts/check_netlist_sim.py mbist-fault --netlist $(CHECK_NETLIST) --log $(CHECK_OUT)/mbist_fault.log \
		--fault-flag $(FAULT_FLAG); judged=$$?; \
	test $$status -eq 0 || { echo "FAIL  the simulation ended with status $$status"; tail -5 $(CHECK_OUT)/mbist_fault.log; }; \
	test $$status -eq 0 -a $$judged -eq 0

# SVF PROGRAM
# The test program's SVF files are played on the netlist in a tester's order, with the core resets that
# their comments ask for, and every TDO compare must match. The committed files must be what the generator
# writes from the current RTL and notes. The fault run plays the same program and must miss the final
# MBIST status read in the fault's flag alone.
SVF_PROGRAM := scripts/$(TOP)_idcode.svf scripts/$(TOP)_mbist.svf scripts/$(TOP)_scan_entry.svf core_reset \
	scripts/$(TOP)_scan_exit.svf core_reset
comma := ,
svf_list := $(subst $() ,$(comma),$(strip $(SVF_PROGRAM)))

svf:
	python3 scripts/write_svf.py --out scripts --top $(TOP)

check-svf: check-netlist
	@mkdir -p $(CHECK_OUT)/svf
	@python3 scripts/write_svf.py --out $(CHECK_OUT)/svf --top $(TOP) > /dev/null \
		|| { echo "FAIL  the SVF generator ended in error"; exit 1; }; \
	$(NETLIST_RUN) +test=svf +svf=$(svf_list) > $(CHECK_OUT)/svf.log 2>&1; status=$$?; \
	python3 scripts/check_netlist_sim.py svf --log $(CHECK_OUT)/svf.log --program $(SVF_PROGRAM) \
		--generated $(CHECK_OUT)/svf; judged=$$?; \
	test $$status -eq 0 || { echo "FAIL  the simulation ended with status $$status"; tail -5 $(CHECK_OUT)/svf.log; }; \
	test $$status -eq 0 -a $$judged -eq 0

check-svf-fault: check-netlist
	@mkdir -p $(CHECK_OUT)
	@$(NETLIST_RUN) +test=svf +svf=$(svf_list) +fault=$(FAULT_SITE) +fault_level=0 > $(CHECK_OUT)/svf_fault.log 2>&1; \
	status=$$?; \
	python3 scripts/check_netlist_sim.py svf-fault --log $(CHECK_OUT)/svf_fault.log --program $(SVF_PROGRAM) \
		--fault-flag $(FAULT_FLAG); judged=$$?; \
	test $$status -eq 0 || { echo "FAIL  the simulation ended with status $$status"; tail -5 $(CHECK_OUT)/svf_fault.log; }; \
	test $$status -eq 0 -a $$judged -eq 0

# CLOCK SKEW
check-skew:
	@$(call need,$(CHECK_DB))
	@mkdir -p $(CHECK_OUT)
	@DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc THREADS=$(CHECK_THREADS) SKEW_LIMIT=$(SKEW_LIMIT_NS) \
		OUT_DIR=$(CHECK_OUT) $(CHECK_PNR) scripts/clock_skew.tcl > $(CHECK_OUT)/skew.log 2>&1; \
	$(call verdict,$(CHECK_OUT)/skew.log)

# STARTING UTILIZATION
check-utilization: check-floorplan-def
	@python3 scripts/check_utilization.py --def $(UTILIZATION_DEF) --settings flow/settings.tcl \
		--target $(UTILIZATION_TARGET_PCT) --tolerance $(UTILIZATION_TOLERANCE_PCT)

# HOLD-BUFFER SHARE
# Hold repair's own cells and the ECO's delay cells before the macro inputs both count.
ECO_HOLD_CELL_PATTERN := macro_hold_[0-9]+

check-hold-share:
	@$(call need,$(CHECK_DEF))
	@python3 scripts/check_hold_share.py --def $(CHECK_DEF) --settings flow/settings.tcl \
		--pattern '$(HOLD_CELL_PATTERN)' --pattern '$(ECO_HOLD_CELL_PATTERN)' --limit $(HOLD_SHARE_LIMIT_PCT)

# CHAIN BALANCE AND SCAN WIRING
check-chain-balance:
	@$(call need,$(CHECK_DEF))
	@python3 scripts/check_scan_wiring.py --check balance --def $(CHECK_DEF) --settings flow/settings.tcl \
		--balance-limit $(CHAIN_BALANCE_PCT)

check-scan-wiring:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_scan_wiring.py --check wiring --def $(CHECK_DEF) --settings flow/settings.tcl \
		--wiring-limit $(SCAN_WIRING_LIMIT_PCT) --json $(CHECK_OUT)/scan_wiring.json

# STATIC DROP UNDER MBIST
# The drop is taken at 1.25 times the load against 2% of the supply, which equals sign-off's 1.6% at the
# load itself. Sign-off's own load, the workload, is printed beside it where a sign-off report exists,
# since that load should be the larger one.
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

check-drop-mbist: check-activity
	@$(call need,$(CHECK_DB))
	@if [ -f $(SIGNOFF_REPORT) ]; then python3 -c 'import json, sys; \
		power = json.load(open(sys.argv[1]))["figures"].get("power_mw"); \
		print("sign-off load (workload): %s" % ("%.2f mW" % power if power is not None else "no power figure"))' $(SIGNOFF_REPORT); fi
	@failed=0; for group in $(DROP_GROUPS); do \
		mkdir -p $(CHECK_OUT)/drop_$$group; echo "MBIST group $$group"; \
		DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC=constraints/mbist.sdc THREADS=$(CHECK_THREADS) \
			VCD=$(CHECK_VCD_DIR)/mbist_$$group.vcd VCD_SCOPE=chert_epr_netlist_tb/dut VCD_OPTIONS='$(VCD_NET_OPTIONS)' \
			LOAD_SCALE=$(DROP_LOAD_SCALE) \
			SUPPLY_VOLTS=$(SUPPLY_VOLTS) DROP_LIMIT_PCT=$(DROP_LIMIT_PCT) OUT_DIR=$(CHECK_OUT)/drop_$$group \
			$(CHECK_PNR) scripts/drop_second_load.tcl > $(CHECK_OUT)/drop_$$group/drop.log 2>&1; \
		$(call verdict,$(CHECK_OUT)/drop_$$group/drop.log) || failed=1; \
	done; exit $$failed

# SELF-TEST
# Each check runs on a bad input made from the current inputs and must fail on it. A case passes only
# when its input was made and the check printed a FAIL line and ended in failure.
SELFTEST_CASES := scan-shift scan-description mbist mbist-fault svf svf-fault skew utilization hold-share hold-share-eco \
	chain-balance scan-wiring drop-mbist

.PHONY: $(foreach case,$(SELFTEST_CASES),case-input-$(case))

case-input-scan-shift: check-netlist
	@mkdir -p $(CASES)
	python3 tests/cases/netlist_edit.py scan-enable-stuck $(CHECK_NETLIST) $(CASES)/scan_enable_stuck.v

case-input-scan-description:
	@$(call need,$(CHECK_CHAINS))
	@mkdir -p $(CASES)
	python3 tests/cases/chains_edit.py flops-swapped $(CHECK_CHAINS) $(CASES)/flops_swapped.txt

case-input-mbist: check-netlist
	@mkdir -p $(CASES)
	python3 tests/cases/netlist_edit.py macro-bist-off $(CHECK_NETLIST) $(CASES)/macro_bist_off.v

case-input-mbist-fault: check-netlist
	@mkdir -p $(CASES)
	python3 tests/cases/netlist_edit.py fail-flag-stuck $(CHECK_NETLIST) $(CASES)/fail_flag_stuck.v

case-input-svf: check-netlist
	@mkdir -p $(CASES)
	python3 tests/cases/netlist_edit.py test-mode-stuck $(CHECK_NETLIST) $(CASES)/test_mode_stuck.v

case-input-svf-fault: case-input-mbist-fault

case-input-skew:
	@$(call need,$(CHECK_DB))
	@mkdir -p $(CASES)
	DB=$(CHECK_DB) OUT=$(CASES)/skew_early_flop.odb $(CHECK_PNR) tests/cases/skew_early_flop.tcl

case-input-utilization:
	@$(call need,$(RESULTS)/1_floorplan.def)

case-input-hold-share case-input-hold-share-eco case-input-chain-balance case-input-scan-wiring:
	@$(call need,$(CHECK_DEF))
	@mkdir -p $(CASES)
	python3 tests/cases/def_edit.py $(case_edit.$(@:case-input-%=%)) $(CHECK_DEF) $(CASES)/$(subst -,_,$(case_edit.$(@:case-input-%=%))).def

case-input-drop-mbist: check-activity
	@$(call need,$(CHECK_DB))
	@mkdir -p $(CASES)
	DB=$(CHECK_DB) OUT=$(CASES)/grid_straps_narrowed.odb $(CHECK_PNR) tests/cases/grid_straps_narrowed.tcl

case_edit.hold-share := hold-renamed
case_edit.hold-share-eco := macro-hold-renamed
case_edit.chain-balance := chain-tail-moved
case_edit.scan-wiring := chain-far-links

case_check.scan-shift := check-scan-shift CHECK_NETLIST=$(CASES)/scan_enable_stuck.v CHECK_OUT=$(CASES)/scan_enable_stuck
case_check.scan-description := check-scan-shift CHECK_CHAINS=$(CASES)/flops_swapped.txt CHECK_NETLIST=$(CHECK_NETLIST) \
	CHECK_OUT=$(CASES)/flops_swapped
case_check.mbist := check-mbist CHECK_NETLIST=$(CASES)/macro_bist_off.v CHECK_OUT=$(CASES)/macro_bist_off
case_check.mbist-fault := check-mbist-fault CHECK_NETLIST=$(CASES)/fail_flag_stuck.v CHECK_OUT=$(CASES)/fail_flag_stuck
case_check.svf := check-svf CHECK_NETLIST=$(CASES)/test_mode_stuck.v CHECK_OUT=$(CASES)/test_mode_stuck
case_check.svf-fault := check-svf-fault CHECK_NETLIST=$(CASES)/fail_flag_stuck.v CHECK_OUT=$(CASES)/fail_flag_stuck
case_check.skew := check-skew CHECK_DB=$(CASES)/skew_early_flop.odb CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CASES)/skew_early_flop
case_check.utilization := check-utilization UTILIZATION_DEF=$(RESULTS)/1_floorplan.def
case_check.hold-share := check-hold-share CHECK_DEF=$(CASES)/hold_renamed.def
case_check.hold-share-eco := check-hold-share CHECK_DEF=$(CASES)/macro_hold_renamed.def
case_check.chain-balance := check-chain-balance CHECK_DEF=$(CASES)/chain_tail_moved.def
case_check.scan-wiring := check-scan-wiring CHECK_DEF=$(CASES)/chain_far_links.def CHECK_OUT=$(CASES)/chain_far_links
case_check.drop-mbist := check-drop-mbist CHECK_DB=$(CASES)/grid_straps_narrowed.odb CHECK_SPEF= DROP_GROUPS=A \
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_VCD_DIR=$(CHECK_VCD_DIR) CHECK_OUT=$(CASES)/grid_straps_narrowed

checks-selftest:
	@mkdir -p $(CASES)
	@passed=0; failed=0; $(foreach case,$(SELFTEST_CASES), \
		if ! $(MAKE) --no-print-directory case-input-$(case) > $(CASES)/$(case).input.log 2>&1; then \
			failed=$$((failed + 1)); echo "$(case): the bad input could not be made"; tail -5 $(CASES)/$(case).input.log; \
		elif $(MAKE) --no-print-directory $(case_check.$(case)) > $(CASES)/$(case).log 2>&1; then \
			failed=$$((failed + 1)); echo "$(case): the check passed its bad input"; \
		elif ! grep -q '^FAIL  ' $(CASES)/$(case).log; then \
			failed=$$((failed + 1)); echo "$(case): the check ended without a FAIL line"; tail -5 $(CASES)/$(case).log; \
		else \
			passed=$$((passed + 1)); echo "$(case): failed on its bad input, as it should"; \
			grep '^FAIL  ' $(CASES)/$(case).log | head -3; \
		fi;) \
	echo "checks-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0
