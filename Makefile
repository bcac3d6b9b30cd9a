# IOCB build

SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS := 4
export THREADS
YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
RTL = $(call stamp,rtl/files.f $(shell sed -n 's/^\(rtl\/[^ ]*\.sv\)$$/\1/p' rtl/files.f 2>/dev/null))
CONSTRAINTS = $(call stamp,$(wildcard constraints/*.sdc))
FLOW_COMMON = $(call stamp,flow/libraries.tcl flow/common.tcl)
flow = $(call stamp,$(1))

# Source of the partition's abstract: the routed database, or the grid for an early top
ABSTRACT_SOURCE ?= final

TAG := build/iocb_tag
TOP := build/iocb
TAG_MODES := func shift
TOP_MODES := tag_on tag_off shift
CORNERS := slow typical fast

# Content stamps
# build/ outlives checkouts, which lay every file anew, so a stage depends on a stamp of
# each source file's hash. The stamp is rewritten only when the hash changes.
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $* | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; echo "changed: $*"; fi

.PHONY: FORCE
FORCE:

# Run a flow step into its own log, show the log's end when it fails, and note its wall time
define run
	@mkdir -p $(dir $(2)) $(dir $(2))../reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1): done in $$seconds s"; \
	echo "$(1) $$seconds s $$(date -u +%FT%TZ)" >> $(dir $(2))../reports/wall_times.txt
endef

.PHONY: all signoff synth place route abstract bumps ci-flow check-floorplan test-flow clean-flow \
	outline-area synth-iocb_tag synth-iocb place-iocb_tag place-iocb route-iocb_tag route-iocb pictures \
	flat-timing layout-metrics ir-partition-feed

all: route

# Synthesis
synth: synth-iocb_tag synth-iocb
synth-iocb_tag: $(TAG)/synth/iocb_tag.v
synth-iocb: $(TOP)/synth/iocb.v

$(TAG)/synth/iocb_tag.v: $(RTL) $(call flow,flow/synth.tcl flow/libraries.tcl flow/push_inverters.py flow/drop_buffers.py)
	$(call run,synth iocb_tag,$(TAG)/logs/synth.log,env LEVEL=iocb_tag $(YOSYS) -c flow/synth.tcl)

$(TOP)/synth/iocb.v: $(RTL) $(call flow,flow/synth.tcl flow/libraries.tcl flow/push_inverters.py flow/drop_buffers.py)
	$(call run,synth iocb,$(TOP)/logs/synth.log,env LEVEL=iocb $(YOSYS) -c flow/synth.tcl)

# Later stages follow each netlist by content, so that a synthesis that gives the same netlist
# restarts nothing
$(call stamp,$(TAG)/synth/iocb_tag.v): $(TAG)/synth/iocb_tag.v
$(call stamp,$(TOP)/synth/iocb.v): $(TOP)/synth/iocb.v

# The outline of both levels follows the synthesis areas frozen in flow/outline_area.tcl
OUTLINE := $(call flow,flow/outline.tcl flow/outline_area.tcl flow/macros.tcl)

outline-area: $(TAG)/synth/iocb_tag.v $(TOP)/synth/iocb.v
	tclsh flow/outline_area_write.tcl

# Partition
$(TAG)/floorplan/iocb_tag.odb: $(call stamp,$(TAG)/synth/iocb_tag.v) $(OUTLINE) $(call flow,flow/iocb_tag/floorplan.tcl) $(FLOW_COMMON)
	$(call run,floorplan iocb_tag,$(TAG)/logs/floorplan.log,env LEVEL=iocb_tag $(OPENROAD) flow/iocb_tag/floorplan.tcl)

$(TAG)/pdn/iocb_tag.odb: $(TAG)/floorplan/iocb_tag.odb $(call flow,flow/iocb_tag/pdn.tcl) $(FLOW_COMMON)
	$(call run,pdn iocb_tag,$(TAG)/logs/pdn.log,env LEVEL=iocb_tag $(OPENROAD) flow/iocb_tag/pdn.tcl)

# Top
# The top follows the partition's LEF by content, which stays the same from its grid to its
# routed layout, so an early placement of the top survives the partition's routing
$(call stamp,$(TAG)/abstract/iocb_tag.lef): $(TAG)/abstract/iocb_tag.lef

$(TOP)/floorplan/iocb.odb: $(call stamp,$(TOP)/synth/iocb.v) $(OUTLINE) $(call stamp,$(TAG)/abstract/iocb_tag.lef) $(call flow,flow/iocb/floorplan.tcl) $(FLOW_COMMON)
	$(call run,floorplan iocb,$(TOP)/logs/floorplan.log,env LEVEL=iocb $(OPENROAD) flow/iocb/floorplan.tcl)

$(TOP)/pdn/iocb.odb: $(TOP)/floorplan/iocb.odb $(call flow,flow/iocb/pdn.tcl) $(FLOW_COMMON)
	$(call run,pdn iocb,$(TOP)/logs/pdn.log,env LEVEL=iocb $(OPENROAD) flow/iocb/pdn.tcl)

# Bump feed points for sign-off's IR analysis, a committed file generated from the grid
bumps: $(TOP)/pdn/iocb.odb $(call flow,flow/iocb/bumps.tcl)
	$(call run,bumps iocb,$(TOP)/logs/bumps.log,env LEVEL=iocb $(OPENROAD) flow/iocb/bumps.tcl)

# Stages common to both levels
# Levels whose route fix and fill take the detailed route without the ECO round
# Both skip it by default. At the top, in the sixth layout pass, the ECO changed 2,168 cells and
# 5,148 nets, and the router's pass over them began again over the whole layout (61,560
# markers after its first iteration). In the partition the ECO left 11 markers from 4,778 in
# the seventh pass, but four clean builds of that flow stopped in it: three on RSZ-0074, where
# the resizer found a net's global route reaching only some of its pins, and one on a crash in
# the incremental global route. make ECO_SKIP=iocb runs the partition's ECO.
ECO_SKIP ?= iocb iocb_tag

final_from = $(if $(filter $(1),$(ECO_SKIP)),route_detail,eco)

define level_stages
build/$(1)/tap/$(1).odb: build/$(1)/pdn/$(1).odb $$(call flow,flow/tapcell.tcl) $$(FLOW_COMMON)
	$$(call run,tapcell $(1),build/$(1)/logs/tap.log,env LEVEL=$(1) $$(OPENROAD) flow/tapcell.tcl)

build/$(1)/scan/$(1).odb: build/$(1)/tap/$(1).odb $$(call flow,flow/scan_swap.tcl) $$(FLOW_COMMON)
	$$(call run,scan swap $(1),build/$(1)/logs/scan.log,env LEVEL=$(1) $$(OPENROAD) flow/scan_swap.tcl)

build/$(1)/place_global/$(1).odb: build/$(1)/scan/$(1).odb $$(call flow,flow/place_global.tcl $$(wildcard flow/$(1)/preplace.tcl)) $$(CONSTRAINTS) $$(FLOW_COMMON)
	$$(call run,global placement $(1),build/$(1)/logs/place_global.log,env LEVEL=$(1) $$(OPENROAD) flow/place_global.tcl)

build/$(1)/stitch/$(1).odb: build/$(1)/place_global/$(1).odb $$(call flow,flow/scan_stitch.tcl) $$(FLOW_COMMON)
	$$(call run,scan stitch $(1),build/$(1)/logs/stitch.log,env LEVEL=$(1) $$(OPENROAD) flow/scan_stitch.tcl)

build/$(1)/place_detail/$(1).odb: build/$(1)/stitch/$(1).odb $$(call flow,flow/place_detail.tcl) $$(FLOW_COMMON)
	$$(call run,detailed placement $(1),build/$(1)/logs/place_detail.log,env LEVEL=$(1) $$(OPENROAD) flow/place_detail.tcl)

build/$(1)/place_repair/$(1).odb: build/$(1)/place_detail/$(1).odb $$(call flow,flow/place_repair.tcl) $$(CONSTRAINTS) $$(FLOW_COMMON)
	$$(call run,placement repair $(1),build/$(1)/logs/place_repair.log,env LEVEL=$(1) $$(OPENROAD) flow/place_repair.tcl)

build/$(1)/cts/$(1).odb: build/$(1)/place_repair/$(1).odb $$(call flow,flow/cts.tcl flow/clock_pins.tcl flow/scan_order.tcl) $$(CONSTRAINTS) $$(FLOW_COMMON)
	$$(call run,clock tree $(1),build/$(1)/logs/cts.log,env LEVEL=$(1) $$(OPENROAD) flow/cts.tcl)

# Detailed routing and the ECO in one session, or the route alone for a level in ECO_SKIP
build/$(1)/route_detail/$(1).odb $$(if $$(filter $(1),$$(ECO_SKIP)),,build/$(1)/eco/$(1).odb) &: build/$(1)/route_global/$(1).odb $$(call flow,flow/route_detail.tcl flow/eco.tcl) $$(CONSTRAINTS) $$(FLOW_COMMON)
	$$(call run,detailed routing and ECO $(1),build/$(1)/logs/route_detail.log,env LEVEL=$(1) ECO=$$(if $$(filter $(1),$$(ECO_SKIP)),0,1) $$(OPENROAD) flow/route_detail.tcl)

# The nets at the last markers routed again in a new session, with no cell moved, and again
# with the nets of any pin that the router finds without an access point
build/$(1)/route_fix/$(1).odb: build/$(1)/$$(call final_from,$(1))/$(1).odb $$(call flow,flow/route_fix.tcl flow/route_fix.sh) $$(FLOW_COMMON)
	$$(call run,route fix $(1),build/$(1)/logs/route_fix.log,bash flow/route_fix.sh $(1) $$(call final_from,$(1)))

# Every signal net with wires near the route fix's last markers routed again, with no via on
# the macro pins there, in windows that grow while markers remain
build/$(1)/route_eco/$(1).odb: build/$(1)/route_fix/$(1).odb $$(call flow,flow/route_eco.tcl) $$(FLOW_COMMON)
	$$(call run,route eco $(1),build/$(1)/logs/route_eco.log,env LEVEL=$(1) FIX_FROM=$$(call final_from,$(1)) $$(OPENROAD) flow/route_eco.tcl)

build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v &: build/$(1)/route_eco/$(1).odb $$(call flow,flow/final.tcl) $$(FLOW_COMMON)
	$$(call run,fill $(1),build/$(1)/logs/final.log,env LEVEL=$(1) FINAL_FROM=route_eco $$(OPENROAD) flow/final.tcl)

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def $$(call flow,flow/gds.sh) $$(FLOW_COMMON)
	$$(call run,gds $(1),build/$(1)/logs/gds.log,bash flow/gds.sh $(1))
endef
$(eval $(call level_stages,iocb_tag))
$(eval $(call level_stages,iocb))

# Global routing of the partition
$(TAG)/route_global/iocb_tag.odb: $(TAG)/cts/iocb_tag.odb $(call flow,flow/route_global.tcl flow/clock_pins.tcl) $(CONSTRAINTS) $(FLOW_COMMON)
	$(call run,global routing iocb_tag,$(TAG)/logs/route_global.log,env LEVEL=iocb_tag $(OPENROAD) flow/route_global.tcl)

# Global routing of the top: the first route and the repair rounds, whose script saves its
# result as route_global and which the rule moves to route_rounds, then a finishing repair that
# adds no cell (flow/iocb/route_finish.tcl)
$(TOP)/route_rounds/iocb.odb: $(TOP)/cts/iocb.odb $(call flow,flow/iocb/route_global.tcl flow/iocb/route_procs.tcl flow/clock_pins.tcl) $(CONSTRAINTS) $(FLOW_COMMON)
	$(call run,global routing iocb,$(TOP)/logs/route_global.log,env LEVEL=iocb $(OPENROAD) flow/iocb/route_global.tcl)
	mkdir -p $(TOP)/route_rounds && mv $(TOP)/route_global/iocb.odb $(TOP)/route_rounds/iocb.odb

$(TOP)/route_global/iocb.odb: $(TOP)/route_rounds/iocb.odb $(call flow,flow/iocb/route_finish.tcl flow/iocb/route_procs.tcl flow/clock_pins.tcl) $(CONSTRAINTS) $(FLOW_COMMON)
	$(call run,global routing finish iocb,$(TOP)/logs/route_finish.log,env LEVEL=iocb $(OPENROAD) flow/iocb/route_finish.tcl)

# The top's tree and timing take the partition's timing views, by content, so that a partition
# stage run again with the same result restarts nothing at the top
TAG_LIBS := $(foreach corner,$(CORNERS),$(TAG)/abstract/iocb_tag_$(corner).lib)
$(foreach lib,$(TAG_LIBS),$(eval $(call stamp,$(lib)): $(lib)))
$(TOP)/cts/iocb.odb: $(call stamp,$(TAG_LIBS))

# The top's layout holds the partition's
$(TOP)/final/iocb.gds: $(TAG)/final/iocb_tag.gds

# Timing of every mode at one stage: build/LEVEL/reports/timing_STAGE.txt
define timing_report
	@rm -f $(1)/reports/timing_$(2)_*.summary
	@for mode in $(3); do \
	  echo "timing $(notdir $(1)) $$mode: $(1)/logs/timing_$(2)_$$mode.log"; \
	  if ! env LEVEL=$(notdir $(1)) STAGE=$(2) MODE=$$mode $(OPENROAD) flow/report_timing.tcl \
	      > $(1)/logs/timing_$(2)_$$mode.log 2>&1; then \
	    tail -20 $(1)/logs/timing_$(2)_$$mode.log; exit 1; fi; \
	done
	@cat $(1)/reports/timing_$(2)_*.summary | tee $(1)/reports/timing_$(2).txt
endef

$(TAG)/reports/timing_%.txt: $(TAG)/%/iocb_tag.odb $(call flow,flow/report_timing.tcl) $(CONSTRAINTS)
	$(call timing_report,$(TAG),$*,$(TAG_MODES))

$(TOP)/reports/timing_%.txt: $(TOP)/%/iocb.odb $(call flow,flow/report_timing.tcl) $(CONSTRAINTS)
	$(call timing_report,$(TOP),$*,$(TOP_MODES))

# Partition abstract, one corner a session
ABSTRACT_INPUTS := $(TAG)/$(ABSTRACT_SOURCE)/iocb_tag.odb $(call flow,flow/iocb_tag/abstract.tcl flow/clock_pins.tcl) $(CONSTRAINTS) $(FLOW_COMMON)

$(TAG)/abstract/iocb_tag.lef $(TAG)/abstract/iocb_tag_slow.lib &: $(ABSTRACT_INPUTS)
	$(call run,abstract iocb_tag slow,$(TAG)/logs/abstract_slow.log,env LEVEL=iocb_tag CORNER=slow ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/iocb_tag/abstract.tcl)

$(TAG)/abstract/iocb_tag_%.lib: $(ABSTRACT_INPUTS)
	$(call run,abstract iocb_tag $*,$(TAG)/logs/abstract_$*.log,env LEVEL=iocb_tag CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/iocb_tag/abstract.tcl)

abstract: $(foreach corner,$(CORNERS),$(TAG)/abstract/iocb_tag_$(corner).lib) $(TAG)/abstract/iocb_tag.lef

# Placement of both levels, partition first
place-iocb_tag: $(TAG)/place_detail/iocb_tag.odb $(TAG)/reports/timing_place_detail.txt
place-iocb: abstract $(TOP)/place_detail/iocb.odb $(TOP)/reports/timing_place_detail.txt
place: place-iocb_tag place-iocb check-floorplan

# Routing, fill and GDS of both levels, partition first, with timing at each stage after the tree
ROUTED_REPORTS = $(foreach stage,cts route_global final,build/$(1)/reports/timing_$(stage).txt)
route-iocb_tag: $(TAG)/final/iocb_tag.gds $(call ROUTED_REPORTS,iocb_tag)
route-iocb: abstract $(TOP)/final/iocb.gds $(call ROUTED_REPORTS,iocb)
route: route-iocb_tag route-iocb

# Layout pictures of the final stage, committed under runs/
pictures: $(TAG)/final/iocb_tag.def $(TOP)/final/iocb.def
	python3 scripts/layout_picture.py $(TAG)/final/iocb_tag.def runs/iocb_tag_final.png \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	python3 scripts/layout_picture.py $(TOP)/final/iocb.def runs/iocb_final.png $(TAG)/abstract/iocb_tag.lef \
	  $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Flat timing of both levels at the final stage, every mode and corner, outside CI
flat-timing: $(TAG)/reports/timing_final.txt $(TOP)/reports/timing_final.txt
	bash scripts/flat_timing.sh final

# Layout metrics of both levels at the final stage, outside CI
layout-metrics: $(TAG)/final/iocb_tag.odb $(TOP)/final/iocb.odb
	@status=0; \
	for level in iocb_tag iocb; do \
	  env THREADS=$(THREADS) LEVEL=$$level STAGE=final $(OPENROAD) scripts/layout_metrics.tcl || status=1; \
	done; \
	exit $$status

# Drop of the top's VDD_TAG grid at the partition's pins, from the sign-off's last whole runs
# of both levels, outside CI
ir-partition-feed: $(TOP)/final/iocb.odb
	openroad -python -no_splash -exit scripts/ir_partition_feed.py

# Floorplan and scan targets of the placed design
check-floorplan:
	$(call run,check floorplan iocb_tag,$(TAG)/logs/check_floorplan.log,env LEVEL=iocb_tag STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check floorplan iocb,$(TOP)/logs/check_floorplan.log,env LEVEL=iocb STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl)

# What CI runs of the flow: the partition through detailed placement, its early abstract
# written from the stitched placement so that its scan outputs have arcs, and the top
# through its scan swap on that abstract. The top is not placed in CI, so its floorplan
# check judges no placed cell and no stitched chain; the partition's check judges both.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(THREADS) ABSTRACT_SOURCE=stitch $(TAG)/place_detail/iocb_tag.odb abstract $(TOP)/scan/iocb.odb && \
	env LEVEL=iocb_tag STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl > $(TAG)/logs/check_floorplan_ci.log 2>&1 && \
	env LEVEL=iocb STAGE=scan $(OPENROAD) scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan_ci.log 2>&1 || \
	{ echo "ci-flow failed"; tail -5 $(TAG)/logs/check_floorplan_ci.log $(TOP)/logs/check_floorplan_ci.log 2>/dev/null; exit 1; }; \
	grep -h -e "^FAIL" -e "^note" -e "check_floorplan:" $(TAG)/logs/check_floorplan_ci.log $(TOP)/logs/check_floorplan_ci.log; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# The whole sign-off, outside CI: both levels to GDS, the partition's run first, then the
# project's own netlist checks on the final netlists
signoff: route
	@status=0; \
	signoff run signoff/iocb_tag.toml -j $(THREADS) --out build/signoff/iocb_tag || status=1; \
	signoff run signoff/iocb.toml -j $(THREADS) --out build/signoff/iocb || status=1; \
	openroad -python -no_splash -exit scripts/ir_partition_feed.py || status=1; \
	bash scripts/netlist_checks.sh final || status=1; \
	exit $$status

# The floorplan check must fail on broken settings and databases, at the stages that CI reaches
test-flow: $(TAG)/pdn/iocb_tag.odb $(TAG)/place_detail/iocb_tag.odb $(TOP)/pdn/iocb.odb $(TOP)/scan/iocb.odb
	bash tests/check_floorplan_catches.sh

# Protocol models, outside CI (needs rumur)
.PHONY: model
model:
	bash model/run_models.sh

clean-flow:
	rm -rf $(TAG) $(TOP)

# Hand-off views from the final databases and sign-off of both levels, outside CI
# The target only reads BUILD, so it can point at another build folder, and it fails when
# any view is missing.
BUILD ?= build
VIEWS ?= build/views
VIEWS_JOBS ?= 2
.PHONY: views
views:
	python3 scripts/views.py --build $(BUILD) --views $(VIEWS) --jobs $(VIEWS_JOBS) \
	  --run-iocb "$(RUN_IOCB)" --run-iocb_tag "$(RUN_IOCB_TAG)"
