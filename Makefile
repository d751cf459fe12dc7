TOP := chert_epr
PIPES ?= 32

FLOW := build/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
FINAL := build/$(TOP)

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
MODES := func mbist shift capture
FLOW_COMMON = flow/kit.tcl flow/settings.tcl flow/open.tcl flow/clock_report.tcl $(SDC_FILES) $(PNR_SETUP)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

include tools/tools.mk
-include tb/bench.mk
-include tools/sim.mk
-include models/model.mk
-include scripts/checks.mk

export TOP PIPES THREADS RESULTS REPORTS FINAL
export SDC := constraints/functional.sdc
export NETLIST := $(RESULTS)/synth.v

.PHONY: all synth floorplan place cts route eco final gds views views-readback signoff ci-flow ci-gate check-layout pictures doc-picture clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs' contents changes, not their dates. The stamp file is rewritten
# only when the hash differs, so make sees it as newer only then.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
run = @mkdir -p $(RESULTS) $(REPORTS) $(LOGS); echo "$(1) > $(LOGS)/$(2).log"; \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

# SYNTHESIS
synth: $(RESULTS)/synth.v

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) design.json tools/synth.tcl flow/kit.tcl $(SDC_FILES),PIPES=$(PIPES))

$(RESULTS)/synth.v: $(STAMPS)/synth
	$(call run,RTL="$(RTL)" $(SYNTH),synth)
	@mkdir -p $(FINAL)
	cp $@ $(FINAL)/synth.v

# FLOORPLAN AND POWER GRID
floorplan: $(RESULTS)/2_power_grid.odb

$(STAMPS)/floorplan: FORCE | $(RESULTS)/synth.v
	$(call stamp,$(RESULTS)/synth.v flow/floorplan.tcl $(FLOW_COMMON))

$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(PNR) flow/floorplan.tcl,floorplan)

$(STAMPS)/power_grid: FORCE | $(RESULTS)/1_floorplan.odb
	$(call stamp,$(RESULTS)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON))

$(RESULTS)/2_power_grid.odb: $(STAMPS)/power_grid
	$(call run,$(PNR) flow/power_grid.tcl,power_grid)

# SCAN AND PLACEMENT
place: $(RESULTS)/6_placed.odb $(foreach mode,$(MODES),$(REPORTS)/place_$(mode).rpt) check-layout

$(STAMPS)/scan_swap: FORCE | $(RESULTS)/2_power_grid.odb
	$(call stamp,$(RESULTS)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON))

$(RESULTS)/3_scan_flops.odb: $(STAMPS)/scan_swap
	$(call run,$(PNR) flow/scan_swap.tcl,scan_swap)

$(STAMPS)/global_place: FORCE | $(RESULTS)/3_scan_flops.odb
	$(call stamp,$(RESULTS)/3_scan_flops.odb flow/global_place.tcl $(FLOW_COMMON))

$(RESULTS)/4_global_place.odb: $(STAMPS)/global_place
	$(call run,$(PNR) flow/global_place.tcl,global_place)

$(STAMPS)/scan_stitch: FORCE | $(RESULTS)/4_global_place.odb
	$(call stamp,$(RESULTS)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))

$(RESULTS)/5_scan_chains.odb: $(STAMPS)/scan_stitch
	$(call run,$(PNR) flow/scan_stitch.tcl,scan_stitch)

$(STAMPS)/detail_place: FORCE | $(RESULTS)/5_scan_chains.odb
	$(call stamp,$(RESULTS)/5_scan_chains.odb flow/detail_place.tcl $(FLOW_COMMON))

$(RESULTS)/6_placed.odb: $(STAMPS)/detail_place
	$(call run,$(PNR) flow/detail_place.tcl,detail_place)

$(STAMPS)/place_report: FORCE | $(RESULTS)/6_placed.odb
	$(call stamp,$(RESULTS)/6_placed.odb flow/report_timing.tcl $(FLOW_COMMON))

$(REPORTS)/place_%.rpt: $(STAMPS)/place_report
	$(call run,STAGE=6_placed MODE=$* REPORT=$@ $(PNR) flow/report_timing.tcl,place_report_$*)

check-layout: $(RESULTS)/6_placed.odb
	python3 scripts/check_layout.py --def $(RESULTS)/6_placed.def --settings flow/settings.tcl

pictures: $(REPORTS)/placed.png $(REPORTS)/routed.png

$(REPORTS)/placed.png: $(RESULTS)/6_placed.odb scripts/layout_picture.tcl
	$(call run,DEF=$(RESULTS)/6_placed.def IMAGE=$@ WIDTH=800 $(DRAW) scripts/layout_picture.tcl,picture_placed)

$(REPORTS)/routed.png: $(RESULTS)/11_routed.odb scripts/layout_picture.tcl
	$(call run,DEF=$(RESULTS)/11_routed.def ROUTED=1 IMAGE=$@ WIDTH=800 $(DRAW) scripts/layout_picture.tcl,picture_routed)

# The README's pictures are the final layout at the README's width, the units and the wires, and are
# committed. The legend is written with ImageMagick.
doc-picture: $(RESULTS)/12_eco.odb scripts/layout_picture.tcl
	$(call run,DEF=$(RESULTS)/12_eco.def IMAGE=doc/layout.png WIDTH=560 $(DRAW) scripts/layout_picture.tcl,picture_doc)
	$(call run,DEF=$(RESULTS)/12_eco.def ROUTED=1 IMAGE=doc/layout_routed.png WIDTH=560 $(DRAW) scripts/layout_picture.tcl,picture_doc_routed)

# CLOCK TREES AND REPAIR
cts: $(RESULTS)/9_shift_hold.odb $(foreach mode,$(MODES),$(REPORTS)/cts_$(mode).rpt)

$(STAMPS)/clock_tree: FORCE | $(RESULTS)/6_placed.odb
	$(call stamp,$(RESULTS)/6_placed.odb flow/clock_tree.tcl $(FLOW_COMMON))

$(RESULTS)/7_clock_tree.odb: $(STAMPS)/clock_tree
	$(call run,$(PNR) flow/clock_tree.tcl,clock_tree)

$(STAMPS)/repair_timing: FORCE | $(RESULTS)/7_clock_tree.odb
	$(call stamp,$(RESULTS)/7_clock_tree.odb flow/repair_timing.tcl $(FLOW_COMMON))

$(RESULTS)/8_repaired.odb: $(STAMPS)/repair_timing
	$(call run,$(PNR) flow/repair_timing.tcl,repair_timing)

$(STAMPS)/shift_hold: FORCE | $(RESULTS)/8_repaired.odb
	$(call stamp,$(RESULTS)/8_repaired.odb flow/repair_shift_hold.tcl $(FLOW_COMMON))

$(RESULTS)/9_shift_hold.odb: $(STAMPS)/shift_hold
	$(call run,$(PNR) flow/repair_shift_hold.tcl,repair_shift_hold)

$(STAMPS)/cts_report: FORCE | $(RESULTS)/9_shift_hold.odb
	$(call stamp,$(RESULTS)/9_shift_hold.odb flow/report_timing.tcl $(FLOW_COMMON))

$(REPORTS)/cts_%.rpt: $(STAMPS)/cts_report
	$(call run,STAGE=9_shift_hold MODE=$* REPORT=$@ $(PNR) flow/report_timing.tcl,cts_report_$*)

# ROUTING
route: $(RESULTS)/11_routed.odb $(foreach mode,$(MODES),$(REPORTS)/route_$(mode).rpt)

$(STAMPS)/global_route: FORCE | $(RESULTS)/9_shift_hold.odb
	$(call stamp,$(RESULTS)/9_shift_hold.odb flow/global_route.tcl $(FLOW_COMMON))

$(RESULTS)/10_global_route.odb: $(STAMPS)/global_route
	$(call run,$(PNR) flow/global_route.tcl,global_route)

$(STAMPS)/detail_route: FORCE | $(RESULTS)/10_global_route.odb
	$(call stamp,$(RESULTS)/10_global_route.odb flow/detail_route.tcl flow/route_checks.tcl $(FLOW_COMMON))

$(RESULTS)/11_routed.odb: $(STAMPS)/detail_route
	$(call run,$(PNR) flow/detail_route.tcl,detail_route)

$(STAMPS)/route_report: FORCE | $(RESULTS)/11_routed.odb
	$(call stamp,$(RESULTS)/11_routed.odb flow/report_timing.tcl $(FLOW_COMMON))

$(REPORTS)/route_%.rpt: $(STAMPS)/route_report
	$(call run,STAGE=11_routed MODE=$* PARASITICS=extracted REPORT=$@ $(PNR) flow/report_timing.tcl,route_report_$*)

# ECO ON THE ROUTED LAYOUT
eco: $(RESULTS)/12_eco.odb $(foreach mode,$(MODES),$(REPORTS)/eco_$(mode).rpt)

$(STAMPS)/eco: FORCE | $(RESULTS)/11_routed.odb
	$(call stamp,$(RESULTS)/11_routed.odb flow/eco.tcl flow/route_checks.tcl $(FLOW_COMMON))

$(RESULTS)/12_eco.odb: $(STAMPS)/eco
	$(call run,$(PNR) flow/eco.tcl,eco)

$(STAMPS)/eco_report: FORCE | $(RESULTS)/12_eco.odb
	$(call stamp,$(RESULTS)/12_eco.odb flow/report_timing.tcl $(FLOW_COMMON))

$(REPORTS)/eco_%.rpt: $(STAMPS)/eco_report
	$(call run,STAGE=12_eco MODE=$* PARASITICS=extracted REPORT=$@ $(PNR) flow/report_timing.tcl,eco_report_$*)

# FINAL LAYOUT, GDS AND VIEWS
final: $(FINAL)/final.def

$(STAMPS)/final: FORCE | $(RESULTS)/12_eco.odb
	$(call stamp,$(RESULTS)/12_eco.odb flow/final.tcl $(FLOW_COMMON))

$(FINAL)/final.def: $(STAMPS)/final
	@mkdir -p $(FINAL)
	$(call run,$(PNR) flow/final.tcl,final)

gds: $(FINAL)/final.gds

$(FINAL)/final.gds: $(FINAL)/final.def flow/merge_gds.py
	$(call run,$(KLAYOUT_PYTHON) flow/merge_gds.py --settings flow/settings.tcl --def $< --top $(TOP) --out $@,gds)

# One timing view for each mode and corner. The mbist constraints equal func's, so the func view serves both.
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast
LIBERTY_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(mode)_$(corner).lib))
VIEWS := $(FINAL)/$(TOP).lef $(FINAL)/$(TOP)_chains.txt $(LIBERTY_VIEWS) $(foreach mode,$(MODES),$(FINAL)/$(TOP)_$(mode).sdc) \
	$(FINAL)/final.v $(foreach corner,$(VIEW_CORNERS),$(FINAL)/final_$(corner).spef)
views: $(VIEWS) $(FINAL)/final.gds
	@ls -l $^

$(FINAL)/final.v $(foreach corner,$(VIEW_CORNERS),$(FINAL)/final_$(corner).spef): $(FINAL)/final.def

$(FINAL)/$(TOP).lef: $(FINAL)/final.def flow/views.tcl flow/abstract_lef.py
	$(call run,VIEW=abstract $(PNR) flow/views.tcl,view_abstract)
	python3 flow/abstract_lef.py --raw $(RESULTS)/abstract.lef --ports $(RESULTS)/abstract_ports.txt \
		--settings flow/settings.tcl --out $@

$(FINAL)/$(TOP)_chains.txt: $(FINAL)/$(TOP).lef

# The functional view leaves out two exceptions that the writer misreads or drops. The resets are
# asynchronous there, and their only bound is the block's own, which leaves the clock latency out: the
# writer made it setup checks from the clock pin, 2.9 ns looser than the bound. The scan outputs are false
# from core_clk and link_clk, an exception with -to, which the writer leaves out.
VIEW_DROPS.func := --drop 'core_rst_n,link_rst_n,trst_n:*' --drop 'scan_out*:core_clk,link_clk'

$(LIBERTY_VIEWS): $(FINAL)/$(TOP)_%.lib: $(FINAL)/final.def flow/views.tcl flow/liberty_view.py
	$(call run,VIEW=liberty MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PNR) flow/views.tcl,view_$*)
	python3 flow/liberty_view.py --raw $(RESULTS)/$(TOP)_$*.lib --derates constraints/environment.sdc \
		--checks $(RESULTS)/$(TOP)_$*_checks.txt $(VIEW_DROPS.$(word 1,$(subst _, ,$*))) --out $@

$(FINAL)/$(TOP)_%.sdc: $(FINAL)/final.def flow/views.tcl
	$(call run,VIEW=sdc MODE=$* $(PNR) flow/views.tcl,view_$*)

# VIEW READ-BACK
# Each timing view is read as the top reads it, in a stand-in top at its corner, and its port arcs are held
# to the block's own timing of the same ports on the final netlist and SPEF, in the same mode. An arc
# differs when the two are apart by more than 10 ps or 2%, or when only one side has it. The 2% limit is
# held at 1 ps at least, which setup margins within a few ps of zero need.
# READBACK_VIEWS names another folder of Liberty views, for a bad input.
READBACK ?= build/readback
READBACK_VIEWS ?= $(FINAL)
READBACK_MODES ?= func mbist shift capture
READBACK_CORNERS ?= $(VIEW_CORNERS)
readback_view = $(if $(filter mbist,$(1)),func,$(1))
readback_runs = $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(mode)_$(corner)))

.PHONY: views-readback views-readback-selftest $(foreach run,$(readback_runs),readback-$(run))
# A run that stops leaves no arcs, which the comparison counts as a fault, so the verdict is always printed.
views-readback:
	@status=0; $(MAKE) --no-print-directory -k $(foreach run,$(readback_runs),readback-$(run)) || status=1; \
	python3 scripts/readback_compare.py $(foreach run,$(readback_runs),--run $(subst _,:,$(run)):$(READBACK)/$(run)) \
		--limit-ps 10 --limit-pct 2 --floor-ps 1 --table $(READBACK)/arcs.tsv || status=1; \
	exit $$status

$(foreach run,$(readback_runs),readback-$(run)): readback-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); out=$(READBACK)/$*; mkdir -p $$out; \
	lib=$(READBACK_VIEWS)/$(TOP)_$(call readback_view,$(word 1,$(subst _, ,$*)))_$$corner.lib; \
	for input in $$lib $(FINAL)/$(TOP).lef $(FINAL)/$(TOP)_$$mode.sdc $(FINAL)/final.v $(FINAL)/final_$$corner.spef; do \
		test -f $$input || { echo "FAIL  missing input $$input"; exit 1; }; done; \
	rm -f $$out/top_arcs.txt $$out/block_arcs.txt; \
	BLOCK_LEF=$(FINAL)/$(TOP).lef BLOCK_LIB=$$lib MODE_SDC=$(FINAL)/$(TOP)_$$mode.sdc CORNER=$$corner OUT_DIR=$$out \
		$(TIMER) scripts/readback_top.tcl > $$out/top.log 2>&1 || { echo "FAIL  $*: the top's reading stopped"; tail -5 $$out/top.log; exit 1; }; \
	MODE=$$mode CORNER=$$corner OUT_DIR=$$out $(PNR) scripts/readback_block.tcl > $$out/block.log 2>&1 \
		|| { echo "FAIL  $*: the block's timing stopped"; tail -5 $$out/block.log; exit 1; }; \
	echo "$*: $$(tail -1 $$out/top.log), $$(tail -1 $$out/block.log)"

# The read-back must fail on a slow functional view whose clock-to-output tables on hu_erdy_in are 50 ps late.
views-readback-selftest:
	@mkdir -p build/readback_case/views
	@python3 tests/cases/liberty_edit.py --pin hu_erdy_in --add-ns 0.05 $(FINAL)/$(TOP)_func_slow.lib \
		build/readback_case/views/$(TOP)_func_slow.lib
	@if $(MAKE) --no-print-directory views-readback READBACK=build/readback_case READBACK_VIEWS=build/readback_case/views \
		READBACK_MODES=func READBACK_CORNERS=slow > build/readback_case/readback.log 2>&1; then \
		echo "views-readback-selftest: FAIL, the read-back passed its bad input"; exit 1; fi; \
	if grep -q '^views-readback: FAIL' build/readback_case/readback.log; then \
		grep '^FAIL  ' build/readback_case/readback.log | head -5; \
		echo "views-readback-selftest: PASS, the read-back failed on its bad input"; \
	else echo "views-readback-selftest: FAIL, the read-back stopped without its verdict"; tail -5 build/readback_case/readback.log; exit 1; fi

# SIGN-OFF AND CI
# The CI's share of the flow: the layout through detailed routing and the ECO on it, held to its checks and to
# the slack that signoff/pending leaves open, then the early sign-off and the layout check.
ci-flow:
	@status=0; \
	$(MAKE) --no-print-directory route eco || exit 1; \
	$(MAKE) --no-print-directory ci-gate || status=1; \
	$(MAKE) --no-print-directory ci-gate-selftest || status=1; \
	signoff run signoff/$(TOP).toml --early $(RESULTS)/6_placed.def --out build/signoff-early || status=1; \
	python3 scripts/check_layout.py --def $(RESULTS)/6_placed.def --settings flow/settings.tcl || status=1; \
	python3 scripts/check_layout.py --def $(RESULTS)/12_eco.def --settings flow/settings.tcl --stage routed || status=1; \
	exit $$status

ci-gate:
	GATE_STAGE=eco MODES="$(MODES)" LOGS=$(LOGS) tclsh flow/ci_gate.tcl

# The gate must pass a clean routed stage whose router DRC report is empty, and fail the same stage when
# that report is missing.
GATE_CASE := build/gate_case
gate_case = GATE_STAGE=case MODES=func REPORTS=$(GATE_CASE)/$(1)/reports LOGS=$(GATE_CASE)/$(1)/logs \
	tclsh flow/ci_gate.tcl > $(GATE_CASE)/$(1).log 2>&1

.PHONY: ci-gate-selftest
ci-gate-selftest:
	@rm -rf $(GATE_CASE); mkdir -p $(GATE_CASE); : > $(GATE_CASE)/empty_drc.rpt
	@tclsh tests/cases/gate_case.tcl $(GATE_CASE)/clean $(GATE_CASE)/empty_drc.rpt
	@tclsh tests/cases/gate_case.tcl $(GATE_CASE)/missing $(GATE_CASE)/missing_drc.rpt
	@if ! $(call gate_case,clean); then \
		echo "ci-gate-selftest: FAIL, the gate failed the clean stage"; grep '^FAIL  ' $(GATE_CASE)/clean.log; exit 1; fi
	@if $(call gate_case,missing); then \
		echo "ci-gate-selftest: FAIL, the gate passed a stage without its DRC report"; exit 1; fi; \
	if grep '^FAIL  router DRC violations' $(GATE_CASE)/missing.log; then \
		echo "ci-gate-selftest: PASS, the gate failed on the missing DRC report"; \
	else echo "ci-gate-selftest: FAIL, the gate stopped without a router DRC line"; tail -5 $(GATE_CASE)/missing.log; exit 1; fi

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: clean
	$(MAKE) gds views
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views-readback || status=1; \
	python3 scripts/check_layout.py --def $(RESULTS)/6_placed.def --settings flow/settings.tcl || status=1; \
	python3 scripts/check_layout.py --def $(FINAL)/final.def --settings flow/settings.tcl --stage routed || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)/results $(FLOW)/reports $(FLOW)/logs $(FLOW)/stamps

# CONTINUOUS INTEGRATION
# The test command. Every step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-function ci-flow equivalence

.PHONY: ci ci-function
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI $$step: passed"; \
		else failed=$$((failed + 1)); echo "CI $$step: FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-function:
	@status=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function || status=1; \
	$(MAKE) --no-print-directory bench-faults || status=1; \
	$(MAKE) --no-print-directory bench-probes || status=1; \
	$(MAKE) --no-print-directory bench-probes-four-state || status=1; \
	exit $$status
