# Cribyn-EID build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
THREADS ?= 8

# Runs are pinned to the last eight CPUs, or to all of a smaller machine
NPROC := $(shell nproc)
CPUS ?= $(shell n=$(NPROC); if [ $$n -gt 8 ]; then echo $$((n - 8))-$$((n - 1)); else echo 0-$$((n - 1)); fi)

# OpenMP sizes its default team by the CPU list, so the team is pinned to
# THREADS, and a run takes no thread count from the CPUs it is given.
export OMP_NUM_THREADS := $(THREADS)

# RTL files, as the sign-off configurations list them
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call json_files,designs/eid_tile.json)
TOP_RTL := $(call json_files,design.json)

# The platform sets DONT_USE_CELLS itself, so only make's command line reaches
# synthesis. DFFHQx4 has no scan twin, and RVT is read for the port drivers only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ORFS synthesis of LEVEL into FOLDER: $(call orfs,LEVEL,FOLDER,EXTRA)
orfs = taskset -c $(CPUS) $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk PROJECT_DIR=$(CURDIR) \
	TILE_RTL="$(TILE_RTL)" TOP_RTL="$(TOP_RTL)" \
	WORK_HOME=$(CURDIR)/$(2) RESULTS_DIR=$(CURDIR)/$(2) LOG_DIR=$(CURDIR)/$(2)/logs \
	REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects \
	DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) $(3) $(CURDIR)/$(2)/1_2_yosys.v

# Source stamps
# A stage is redone when a source's content changes, not its date. The
# synthesized netlists and the tile's views stand behind stamps too, so an
# RTL edit that leaves the netlist as it was rebuilds nothing after synthesis. Each
# source stands behind a stamp that is rewritten only when its hash moves, so
# a fresh checkout of the same files rebuilds nothing. A new stamp is dated at
# the epoch, because it only records a hash that no built file has yet lost.
STAMPS := $(BUILD)/stamps
src = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; \
	elif cmp -s $@.new $@; then rm $@.new; \
	else mv $@.new $@; fi

FORCE:

.DEFAULT_GOAL := all

# One OpenROAD stage: $(call stage,LEVEL,SCRIPT,OUT,IN)
stage = mkdir -p $(BUILD)/$(1)/logs && \
	FLOW_DIR=flow LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc \
	TILE_VIEWS=$(BUILD)/eid_tile/views THREADS=$(THREADS) STAGE_OUT=$(3) STAGE_IN=$(4) \
	REPORT_FILE=$(BUILD)/$(1)/reports/place.txt \
	taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit flow/$(2) \
	2>&1 | tee $(BUILD)/$(1)/logs/$(3).log

# Mirroring of a stage's cells, alone and on one thread: $(call mirror,LEVEL,OUT,IN)
mirror = BUILD_DIR=$(BUILD)/$(1) STAGE_OUT=$(2) STAGE_IN=$(3) \
	taskset -c $(CPUS) openroad -threads 1 -no_init -exit flow/mirror.tcl \
	2>&1 | tee $(BUILD)/$(1)/logs/$(2)_mirror.log

.PHONY: all ci synth-tile floorplan-tile place-tile report-tile views-tile lanes-tile \
	synth-top floorplan-top place-top report-top clean-tile clean-top

all: report-tile report-top

# Tile
T := $(BUILD)/eid_tile
TILE_STAGES := $(call src,flow/common.tcl constraints/eid_tile.sdc)

synth-tile: $(T)/1_synth.v
floorplan-tile: $(T)/2_5_scan.odb
place-tile: $(T)/3_4_detail_place.odb
report-tile: $(T)/reports/place.txt
views-tile: $(T)/views/eid_tile.lef

$(T)/1_synth.v: $(call src,$(TILE_RTL)) $(call src,flow/synth/eid_tile.mk) $(call src,constraints/eid_tile.sdc)
	$(call orfs,eid_tile,$(T))
	cp $(T)/1_2_yosys.v $@

$(T)/2_1_floorplan.odb: $(call src,$(T)/1_synth.v) $(call src,flow/tile/floorplan.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,tile/floorplan.tcl,2_1_floorplan)

$(T)/2_2_taps.odb: $(T)/2_1_floorplan.odb $(call src,flow/tile/taps.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,tile/taps.tcl,2_2_taps)

$(T)/2_3_pdn.odb: $(T)/2_2_taps.odb $(call src,flow/tile/pdn.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,tile/pdn.tcl,2_3_pdn)

$(T)/2_4_pins.odb: $(T)/2_3_pdn.odb $(call src,flow/tile/pins.tcl) $(call src,flow/pin_procs.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,tile/pins.tcl,2_4_pins)

$(T)/2_5_scan.odb: $(T)/2_4_pins.odb $(call src,flow/scan_swap.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,scan_swap.tcl,2_5_scan,2_4_pins)

$(T)/3_1_global_place.odb: $(T)/2_5_scan.odb $(call src,flow/tile/global_place.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,tile/global_place.tcl,3_1_global_place)

$(T)/3_2_repair_design.odb: $(T)/3_1_global_place.odb $(call src,flow/repair_design.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,repair_design.tcl,3_2_repair_design,3_1_global_place)

$(T)/3_3_repair_timing.odb: $(T)/3_2_repair_design.odb $(call src,flow/repair_timing.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,repair_timing.tcl,3_3_repair_timing,3_2_repair_design)

$(T)/3_4_detail_place.odb: $(T)/3_3_repair_timing.odb $(call src,flow/detail_place.tcl) $(TILE_STAGES)
	$(call stage,eid_tile,detail_place.tcl,3_4_detail_place,3_3_repair_timing)

$(T)/reports/place.txt: $(T)/3_4_detail_place.odb $(call src,flow/report_place.tcl) $(TILE_STAGES)
	mkdir -p $(T)/reports
	$(call stage,eid_tile,report_place.tcl,report_place,3_4_detail_place)
	cat $@

# Trial synthesis at each lane count, with LANES set on the tile alone
LANE_COUNTS := 8 16 24

lanes-tile: $(foreach lanes,$(LANE_COUNTS),$(T)/lanes_$(lanes)/1_2_yosys.v)
	for lanes in $(LANE_COUNTS); do \
		sed -n '/design hierarchy/,$$p' $(T)/lanes_$$lanes/reports/synth_stat.txt | \
			grep -E "cells$$|Chip area for top" | sed "s/^ */LANES $$lanes: /"; \
	done

$(T)/lanes_%/1_2_yosys.v: $(call src,$(TILE_RTL)) $(call src,flow/synth/eid_tile.mk) $(call src,constraints/eid_tile.sdc)
	$(call orfs,eid_tile,$(T)/lanes_$*,VERILOG_TOP_PARAMS="LANES $*")

clean-tile:
	rm -rf $(T)

# Top
P := $(BUILD)/eid_top
TOP_STAGES := $(call src,flow/common.tcl constraints/eid_top.sdc $(T)/views/eid_tile.lef)

synth-top: $(P)/1_synth.v
floorplan-top: $(P)/2_5_scan.odb
place-top: $(P)/3_4_detail_place.odb
report-top: $(P)/reports/place.txt

$(P)/1_synth.v: $(call src,$(TOP_RTL)) $(call src,flow/synth/eid_top.mk) $(call src,flow/synth/eid_top_canonicalize.tcl) $(call src,constraints/eid_top.sdc)
	$(call orfs,eid_top,$(P))
	cp $(P)/1_2_yosys.v $@

$(P)/2_1_floorplan.odb: $(call src,$(P)/1_synth.v) $(call src,flow/top/floorplan.tcl) $(TOP_STAGES)
	$(call stage,eid_top,top/floorplan.tcl,2_1_floorplan)

$(P)/2_2_taps.odb: $(P)/2_1_floorplan.odb $(call src,flow/top/taps.tcl) $(TOP_STAGES)
	$(call stage,eid_top,top/taps.tcl,2_2_taps)

$(P)/2_3_pdn.odb: $(P)/2_2_taps.odb $(call src,flow/top/pdn.tcl) $(TOP_STAGES)
	$(call stage,eid_top,top/pdn.tcl,2_3_pdn)

$(P)/2_4_pins.odb: $(P)/2_3_pdn.odb $(call src,flow/top/pins.tcl) $(call src,flow/pin_procs.tcl) $(TOP_STAGES)
	$(call stage,eid_top,top/pins.tcl,2_4_pins)

$(P)/2_5_scan.odb: $(P)/2_4_pins.odb $(call src,flow/scan_swap.tcl) $(TOP_STAGES)
	$(call stage,eid_top,scan_swap.tcl,2_5_scan,2_4_pins)

$(P)/3_1_global_place.odb: $(P)/2_5_scan.odb $(call src,flow/top/global_place.tcl) $(TOP_STAGES)
	$(call stage,eid_top,top/global_place.tcl,3_1_global_place)

$(P)/3_2_repair_design.odb: $(P)/3_1_global_place.odb $(call src,flow/repair_design.tcl) $(TOP_STAGES)
	$(call stage,eid_top,repair_design.tcl,3_2_repair_design,3_1_global_place)

$(P)/3_3_repair_timing.odb: $(P)/3_2_repair_design.odb $(call src,flow/repair_timing.tcl) $(TOP_STAGES)
	$(call stage,eid_top,repair_timing.tcl,3_3_repair_timing,3_2_repair_design)

$(P)/3_4_detail_place.odb: $(P)/3_3_repair_timing.odb $(call src,flow/detail_place.tcl) $(TOP_STAGES)
	$(call stage,eid_top,detail_place.tcl,3_4_detail_place,3_3_repair_timing)

$(P)/reports/place.txt: $(P)/3_4_detail_place.odb $(call src,flow/report_place.tcl) $(TOP_STAGES)
	mkdir -p $(P)/reports
	$(call stage,eid_top,report_place.tcl,report_place,3_4_detail_place)
	cat $@

clean-top:
	rm -rf $(P)

# Gate after placement
# Both modes, each in a session of its own (flow/check_gate.tcl).
gate = mkdir -p $(BUILD)/$(1)/logs && for mode in func shift; do \
	MODE=$$mode FLOW_DIR=flow LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc \
	TILE_VIEWS=$(BUILD)/eid_tile/views STAGE_IN=3_4_detail_place \
	taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit flow/check_gate.tcl \
	2>&1 | tee $(BUILD)/$(1)/logs/gate_$$mode.log || exit 1; \
	done

gate-tile: $(T)/3_4_detail_place.odb $(call src,flow/check_gate.tcl) signoff/pending
	$(call gate,eid_tile)

gate-top: $(P)/3_4_detail_place.odb $(call src,flow/check_gate.tcl) signoff/pending
	$(call gate,eid_top)

# Floorplan and scan targets of the placed levels
targets = LEVEL=$(1) ODB=$(2) FLOW_SETTINGS=$(3) \
	openroad -threads $(THREADS) -no_init -exit scripts/check_targets.tcl

targets-tile: $(T)/3_4_detail_place.odb
	$(call targets,eid_tile,$<,flow/tile/settings.tcl)

targets-top: $(P)/3_4_detail_place.odb
	$(call targets,eid_top,$<,flow/top/settings.tcl)

# Continuous integration
# The README's test command. scripts/ci.sh runs the checks in order.
ci:
	bash scripts/ci.sh

ci-flow: gate-tile $(P)/1_synth.v

ci-targets: targets-tile

.PHONY: gate-tile gate-top targets-tile targets-top ci ci-flow ci-targets

include flow/tile/backend.mk
include flow/top/backend.mk

# Hand-off
# Each level's GDS, abstract, timing views at SS, FF and TT, netlist,
# parasitics, constraints of both modes and pin order, in one folder.
HANDOFF := $(BUILD)/handoff

# $(call handoff,LEVEL)
handoff = rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && \
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(BUILD)/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v && \
	cp $(BUILD)/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1).spef && \
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
		$(HANDOFF)/$(1) && \
	for mode in func shift; do \
		MODE=$$mode SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc FLOW_DIR=flow LEVEL=$(1) \
		BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc TILE_VIEWS=$(BUILD)/eid_tile/views \
		taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit flow/write_sdc.tcl \
		2>&1 | tee $(BUILD)/$(1)/logs/sdc_$$mode.log || exit 1; \
	done && \
	PIN_ORDER_FILE=$(HANDOFF)/$(1)/$(1)_pins.csv BUILD_DIR=$(BUILD)/$(1) \
		taskset -c $(CPUS) openroad -no_init -exit flow/pin_order.tcl \
		2>&1 | tee $(BUILD)/$(1)/logs/pin_order.log

HANDOFF_SOURCES := $(call src,flow/write_sdc.tcl flow/pin_order.tcl flow/common.tcl)

# The timing views stand only behind pattern rules, so make would delete them
# as intermediate files at the end of a run.
.SECONDARY: $(foreach corner,slow fast typical,$(T)/views/eid_tile_$(corner).lib $(P)/views/eid_top_$(corner).lib)

$(HANDOFF)/eid_tile/eid_tile_pins.csv: $(T)/6_final.gds $(T)/views/eid_tile.lef \
		$(call src,constraints/eid_tile.sdc) $(HANDOFF_SOURCES)
	$(call handoff,eid_tile)

$(HANDOFF)/eid_top/eid_top_pins.csv: $(P)/6_final.gds $(P)/views/eid_top.lef \
		$(call src,constraints/eid_top.sdc) $(HANDOFF_SOURCES)
	$(call handoff,eid_top)

handoff: $(HANDOFF)/eid_tile/eid_tile_pins.csv $(HANDOFF)/eid_top/eid_top_pins.csv

.PHONY: handoff

# Sign-off
# Every level from a clean checkout to GDS, the sign-off command at each
# level, the hand-off, then the project's own checks, which read sign-off's
# netlists and parasitics. Each step runs even when one before it fails, so
# that one run gives every verdict, and any failure fails the target. The
# top is built while the tile's sign-off runs.
signoff:
	status=0; \
	$(MAKE) -k signoff-tile $(P)/6_final.gds || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) handoff || status=1; \
	scripts/own_checks.sh || status=1; \
	bash scripts/four_state.sh || status=1; \
	exit $$status

.PHONY: signoff
