# IOCB build

SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS := 4
YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
RTL := rtl/files.f $(shell sed -n 's/^\(rtl\/[^ ]*\.sv\)$$/\1/p' rtl/files.f 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/libraries.tcl flow/common.tcl

# Source of the partition's abstract: the placed database, or the grid for an early top
ABSTRACT_SOURCE ?= place_detail

TAG := build/iocb_tag
TOP := build/iocb
TAG_MODES := func shift
TOP_MODES := tag_on tag_off shift
CORNERS := slow typical fast

# Run a flow step into its own log, and show the log's end when it fails
define run
	@mkdir -p $(dir $(2))
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -30 $(2); echo "$(1) failed, see $(2)"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: all synth place abstract bumps ci-flow check-floorplan test-flow clean-flow \
	synth-iocb_tag synth-iocb place-iocb_tag place-iocb

all: place

# Synthesis
synth: synth-iocb_tag synth-iocb
synth-iocb_tag: $(TAG)/synth/iocb_tag.v
synth-iocb: $(TOP)/synth/iocb.v

$(TAG)/synth/iocb_tag.v: $(RTL) flow/synth.tcl flow/libraries.tcl
	$(call run,synth iocb_tag,$(TAG)/logs/synth.log,env LEVEL=iocb_tag $(YOSYS) -c flow/synth.tcl)

$(TOP)/synth/iocb.v: $(RTL) flow/synth.tcl flow/libraries.tcl
	$(call run,synth iocb,$(TOP)/logs/synth.log,env LEVEL=iocb $(YOSYS) -c flow/synth.tcl)

# The outline of both levels follows both syntheses
OUTLINE := $(TAG)/synth/iocb_tag.v $(TOP)/synth/iocb.v flow/outline.tcl flow/macros.tcl

# Partition
$(TAG)/floorplan/iocb_tag.odb: $(OUTLINE) flow/iocb_tag/floorplan.tcl $(FLOW_COMMON)
	$(call run,floorplan iocb_tag,$(TAG)/logs/floorplan.log,env LEVEL=iocb_tag $(OPENROAD) flow/iocb_tag/floorplan.tcl)

$(TAG)/pdn/iocb_tag.odb: $(TAG)/floorplan/iocb_tag.odb flow/iocb_tag/pdn.tcl
	$(call run,pdn iocb_tag,$(TAG)/logs/pdn.log,env LEVEL=iocb_tag $(OPENROAD) flow/iocb_tag/pdn.tcl)

# Top
$(TOP)/floorplan/iocb.odb: $(OUTLINE) $(TAG)/abstract/iocb_tag.lef flow/iocb/floorplan.tcl $(FLOW_COMMON)
	$(call run,floorplan iocb,$(TOP)/logs/floorplan.log,env LEVEL=iocb $(OPENROAD) flow/iocb/floorplan.tcl)

$(TOP)/pdn/iocb.odb: $(TOP)/floorplan/iocb.odb flow/iocb/pdn.tcl
	$(call run,pdn iocb,$(TOP)/logs/pdn.log,env LEVEL=iocb $(OPENROAD) flow/iocb/pdn.tcl)

# Bump feed points for sign-off's IR analysis, a committed file generated from the grid
bumps: $(TOP)/pdn/iocb.odb flow/iocb/bumps.tcl
	$(call run,bumps iocb,$(TOP)/logs/bumps.log,env LEVEL=iocb $(OPENROAD) flow/iocb/bumps.tcl)

# Stages common to both levels
define level_stages
build/$(1)/tap/$(1).odb: build/$(1)/pdn/$(1).odb flow/tapcell.tcl
	$$(call run,tapcell $(1),build/$(1)/logs/tap.log,env LEVEL=$(1) $$(OPENROAD) flow/tapcell.tcl)

build/$(1)/scan/$(1).odb: build/$(1)/tap/$(1).odb flow/scan_swap.tcl
	$$(call run,scan swap $(1),build/$(1)/logs/scan.log,env LEVEL=$(1) $$(OPENROAD) flow/scan_swap.tcl)

build/$(1)/place_global/$(1).odb: build/$(1)/scan/$(1).odb flow/place_global.tcl $$(wildcard flow/$(1)/preplace.tcl) $$(CONSTRAINTS)
	$$(call run,global placement $(1),build/$(1)/logs/place_global.log,env LEVEL=$(1) $$(OPENROAD) flow/place_global.tcl)

build/$(1)/stitch/$(1).odb: build/$(1)/place_global/$(1).odb flow/scan_stitch.tcl
	$$(call run,scan stitch $(1),build/$(1)/logs/stitch.log,env LEVEL=$(1) $$(OPENROAD) flow/scan_stitch.tcl)

build/$(1)/place_detail/$(1).odb: build/$(1)/stitch/$(1).odb flow/place_detail.tcl
	$$(call run,detailed placement $(1),build/$(1)/logs/place_detail.log,env LEVEL=$(1) $$(OPENROAD) flow/place_detail.tcl)
endef
$(eval $(call level_stages,iocb_tag))
$(eval $(call level_stages,iocb))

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

$(TAG)/reports/timing_%.txt: $(TAG)/%/iocb_tag.odb flow/report_timing.tcl $(CONSTRAINTS)
	$(call timing_report,$(TAG),$*,$(TAG_MODES))

$(TOP)/reports/timing_%.txt: $(TOP)/%/iocb.odb flow/report_timing.tcl $(CONSTRAINTS)
	$(call timing_report,$(TOP),$*,$(TOP_MODES))

# Partition abstract, one corner a session
$(TAG)/abstract/iocb_tag.lef $(TAG)/abstract/iocb_tag_slow.lib &: $(TAG)/$(ABSTRACT_SOURCE)/iocb_tag.odb flow/iocb_tag/abstract.tcl $(CONSTRAINTS)
	$(call run,abstract iocb_tag slow,$(TAG)/logs/abstract_slow.log,env LEVEL=iocb_tag CORNER=slow ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/iocb_tag/abstract.tcl)

$(TAG)/abstract/iocb_tag_%.lib: $(TAG)/$(ABSTRACT_SOURCE)/iocb_tag.odb flow/iocb_tag/abstract.tcl $(CONSTRAINTS)
	$(call run,abstract iocb_tag $*,$(TAG)/logs/abstract_$*.log,env LEVEL=iocb_tag CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/iocb_tag/abstract.tcl)

abstract: $(foreach corner,$(CORNERS),$(TAG)/abstract/iocb_tag_$(corner).lib) $(TAG)/abstract/iocb_tag.lef

# Placement of both levels, partition first
place-iocb_tag: $(TAG)/place_detail/iocb_tag.odb $(TAG)/reports/timing_place_detail.txt
place-iocb: abstract $(TOP)/place_detail/iocb.odb $(TOP)/reports/timing_place_detail.txt
place: place-iocb_tag place-iocb check-floorplan

# Floorplan and scan targets of the placed design
check-floorplan:
	$(call run,check floorplan iocb_tag,$(TAG)/logs/check_floorplan.log,env LEVEL=iocb_tag STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check floorplan iocb,$(TOP)/logs/check_floorplan.log,env LEVEL=iocb STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl)

# What CI runs: the top through placement on an early abstract of the partition, written
# from its grid and taps; legalization is kept, since the keep-outs are judged on it
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(THREADS) synth && \
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=tap abstract && \
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=tap $(TOP)/reports/timing_place_detail.txt && \
	env LEVEL=iocb_tag STAGE=tap $(OPENROAD) scripts/check_floorplan.tcl > $(TAG)/logs/check_floorplan_ci.log 2>&1 && \
	env LEVEL=iocb STAGE=place_detail $(OPENROAD) scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan_ci.log 2>&1 || \
	{ echo "ci-flow failed"; tail -5 $(TAG)/logs/check_floorplan_ci.log $(TOP)/logs/check_floorplan_ci.log 2>/dev/null; exit 1; }; \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

# The floorplan check must fail on broken settings
test-flow: $(TAG)/pdn/iocb_tag.odb $(TOP)/pdn/iocb.odb
	bash tests/check_floorplan_catches.sh

# Protocol models, outside CI (needs rumur)
.PHONY: model
model:
	bash model/run_models.sh

clean-flow:
	rm -rf $(TAG) $(TOP)
