# EQUIVALENCE CHECK
EQ_TOOL := eqcheck
EQ_CPUS ?= 8-14
EQ_THREADS ?= 4
EQ_BUDGET ?= 1800
EQ_PIN := taskset -c $(EQ_CPUS)

# Netlist under check
EQ_LATEST = $(wildcard $(FINAL)/final.odb $(RESULTS)/*.odb $(RESULTS)/synth.v)
EQ_NETLIST ?= $(if $(EQ_LATEST),$(shell ls -t $(EQ_LATEST) | head -1))
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
# Stages of its synthesis
stages_of = $(firstword $(wildcard $(dir $(1))synth_stages) $(RESULTS)/synth_stages)
EQ_STAGES ?= $(call stages_of,$(EQ_NETLIST))
EQ_RTL ?= $(RTL)
EQ_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder behind build/ and reads copies one folder below.
EQ_ROOT = $(shell realpath -m build/eq)

.PHONY: eqcheck eqcheck-fault

eqcheck:
	@test -f "$(EQ_NETLIST)" || { echo "eqcheck: no netlist '$(EQ_NETLIST)'"; exit 1; }
	@work=$(EQ_ROOT)/$(EQ_NAME); rm -rf $$work; mkdir -p $$work/in; start=$$(date +%s); \
	echo "eqcheck: $(EQ_NETLIST) against the RTL at PIPES=$(PIPES), in $$work"; \
	if [ -f $(EQ_STAGES)/hints.lec ] && [ -n "$$(find $(EQ_RTL) design.json -newer $(EQ_STAGES)/hints.lec)" ]; then \
		echo "eqcheck: note: the RTL changed after the synthesis of $(EQ_STAGES)"; fi; \
	case "$(EQ_NETLIST)" in *.odb) layout=1 ;; *) layout=$$(grep -c '\.SCE(' $(EQ_NETLIST)) ;; esac; \
	if [ $$layout -gt 0 ]; then \
		EQ_SOURCE=$(EQ_NETLIST) EQ_OUT=$$work/in/netlist.v $(EQ_PIN) $(PNR_TOOL) -exit tools/eq_netlist.tcl \
			> $$work/netlist.log 2>&1 || { tail -20 $$work/netlist.log; exit 1; }; \
		grep -E '^(physical cells|scan flops)' $$work/netlist.log; \
	else cp $(EQ_NETLIST) $$work/in/netlist.v; fi; \
	if [ -d $(EQ_STAGES) ]; then cp -rl $$(realpath $(EQ_STAGES)) $$work/in/stages 2>/dev/null \
		|| cp -r $(EQ_STAGES) $$work/in/stages; else echo "eqcheck: no stages in $(EQ_STAGES), no hints"; fi; \
	EQ_WORK=$$work EQ_SCAN=$$(grep -c '\.SCE(' $$work/in/netlist.v) EQ_RTL="$(EQ_RTL)" EQ_CLOCKS="$(EQ_CLOCKS)" \
		EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=$(EQ_BUDGET) EQ_TEMPLATE=tools/eq_job.yaml TMPDIR=/tmp TERM=xterm \
		$(EQ_PIN) $(SYNTH_TOOL) tools/eq_reference.tcl > $$work/reference.log 2>&1 \
		|| { tail -20 $$work/reference.log; exit 1; }; \
	(cd $$work && $(EQ_PIN) $(EQ_TOOL) --config job.yaml > run.log 2>&1); status=$$?; echo $$status > $$work/status; \
	if [ -f $$work/report.json ]; then python3 tools/eq_summary.py $$work/report.json | tee $$work/summary.txt; \
	else tail -5 $$work/run.log; fi; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The bad input: a copy of the synthesized netlist whose inverter before an output port is a buffer. The
# target passes only if the checker reports the difference (exit 1); no answer (exit 2) is a failure.
EQ_FAULT_SOURCE ?= $(RESULTS)/synth.v

eqcheck-fault:
	@mkdir -p build/eq
	@python3 tests/cases/invert_output.py $(EQ_FAULT_SOURCE) build/eq/fault.v
	@$(MAKE) --no-print-directory eqcheck EQ_NETLIST=build/eq/fault.v EQ_NAME=fault \
		EQ_STAGES=$(call stages_of,$(EQ_FAULT_SOURCE)) || true
	@status=$$(cat $(EQ_ROOT)/fault/status 2>/dev/null); \
	if [ "$$status" = 1 ]; then echo "eqcheck-fault: the changed gate was found"; \
	else echo "eqcheck-fault: FAILED, the checker ended with exit '$$status'"; exit 1; fi

# The Makefile's name for the step.
.PHONY: equivalence
equivalence: eqcheck
