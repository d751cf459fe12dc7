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
FLOW_COMMON = flow/kit.tcl flow/settings.tcl flow/open.tcl $(SDC_FILES) $(PNR_SETUP)

include tools/tools.mk
-include tb/bench.mk
-include tools/sim.mk
-include models/model.mk

export TOP PIPES THREADS RESULTS REPORTS
export SDC := constraints/functional.sdc
export NETLIST := $(RESULTS)/synth.v

.PHONY: all synth floorplan place cts route gds views signoff ci-flow check-layout pictures clean FORCE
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

pictures: $(RESULTS)/6_placed.odb
	DEF=$(RESULTS)/6_placed.def IMAGE=$(REPORTS)/placed.png RESOLUTION=2 $(DRAW) scripts/layout_picture.tcl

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

# LATER STAGES
route gds views:
	@echo "$@: not in the flow yet; the flow ends at the repaired clock trees"; exit 1

# SIGN-OFF AND CI
ci-flow: place cts
	signoff run signoff/$(TOP).toml --early $(RESULTS)/6_placed.def

signoff: clean
	$(MAKE) gds views
	signoff run signoff/$(TOP).toml
	python3 scripts/check_layout.py --def $(FINAL)/final.def --settings flow/settings.tcl

clean:
	rm -rf $(FLOW)/results $(FLOW)/reports $(FLOW)/logs $(FLOW)/stamps
