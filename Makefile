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

.PHONY: all synth floorplan place cts route eco final gds views signoff ci-flow ci-gate check-layout pictures doc-picture clean FORCE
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

# The README's picture is the final layout at the README's width, and is committed.
doc-picture: $(RESULTS)/12_eco.odb scripts/layout_picture.tcl
	$(call run,DEF=$(RESULTS)/12_eco.def ROUTED=1 IMAGE=doc/layout.png WIDTH=560 $(DRAW) scripts/layout_picture.tcl,picture_doc)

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

VIEWS := $(FINAL)/$(TOP).lef $(FINAL)/$(TOP)_chains.txt $(FINAL)/$(TOP)_slow.lib $(FINAL)/$(TOP)_fast.lib \
	$(foreach mode,$(MODES),$(FINAL)/$(TOP)_$(mode).sdc)
views: $(VIEWS) $(FINAL)/final.gds

$(FINAL)/$(TOP).lef: $(FINAL)/final.def flow/views.tcl
	$(call run,VIEW=abstract $(PNR) flow/views.tcl,view_abstract)

$(FINAL)/$(TOP)_chains.txt: $(FINAL)/$(TOP).lef

$(FINAL)/$(TOP)_%.lib: $(FINAL)/final.def flow/views.tcl
	$(call run,VIEW=liberty CORNER=$* $(PNR) flow/views.tcl,view_$*)

$(FINAL)/$(TOP)_%.sdc: $(FINAL)/final.def flow/views.tcl
	$(call run,VIEW=sdc MODE=$* $(PNR) flow/views.tcl,view_$*)

# SIGN-OFF AND CI
# The CI's share of the flow: the layout through detailed routing and the ECO on it, held to its checks and to
# the slack that signoff/pending leaves open, then the early sign-off and the layout check.
ci-flow:
	@status=0; \
	$(MAKE) --no-print-directory route eco || exit 1; \
	$(MAKE) --no-print-directory ci-gate || status=1; \
	signoff run signoff/$(TOP).toml --early $(RESULTS)/6_placed.def --out build/signoff-early || status=1; \
	python3 scripts/check_layout.py --def $(RESULTS)/6_placed.def --settings flow/settings.tcl || status=1; \
	python3 scripts/check_layout.py --def $(RESULTS)/12_eco.def --settings flow/settings.tcl --stage routed || status=1; \
	exit $$status

ci-gate:
	GATE_STAGE=eco MODES="$(MODES)" LOGS=$(LOGS) tclsh flow/ci_gate.tcl

signoff: clean
	$(MAKE) gds views
	@status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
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
	exit $$status
