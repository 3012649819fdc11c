SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= rre_part
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_MODE ?= func
THREADS := 4
# Detailed routing runs on more threads, pinned as well, since it is most of a run. The top's route
# took three hours on 8 (r25), and runs alone, so it takes 12.
ROUTE_THREADS := $(if $(filter rre_top,$(LEVEL)),12,8)

BUILD_DIR := build/$(LEVEL)
PARTITION_DIR := build/rre_part
DESIGN_JSON := $(if $(filter rre_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES := $(or $(RTL_FILES_$(LEVEL)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc", [])))')
SDC_FILE := $(or $(SDC_FILE_$(LEVEL)),flow/sdc/$(LEVEL).sdc)
SHAPE := $(if $(filter rre_top,$(LEVEL)),top,part)
IMAGE_LEFS := $(if $(filter rre_top,$(LEVEL)),$(PARTITION_DIR)/rre_part.lef)
CHECK_ODB ?= $(shell ls -t $(BUILD_DIR)/placed.odb $(BUILD_DIR)/gplace.odb 2>/dev/null | head -n 1)

export LEVEL FLOW_HOME SIGNOFF_MODE BUILD_DIR PARTITION_DIR RTL_FILES RTL_INCLUDES SDC_FILE CI_ODB

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SETTINGS := flow/settings/$(LEVEL).tcl flow/platform.tcl

# Runs one stage with its log and appends its run time in seconds. The old output goes first, so
# that a failed stage leaves nothing for a later check to read.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@rm -f $@
	@echo "== $(LEVEL) $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(BUILD_DIR)/stage_times.txt
endef

.PHONY: synth floorplan scan tap pdn gplace stitch resize place report image abstract \
	ci-place check-floorplan check-floorplan-cases model clean-level

# STAGES
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
tap: $(BUILD_DIR)/tap.odb
pdn: $(BUILD_DIR)/pdn.odb
gplace: $(BUILD_DIR)/gplace.odb
stitch: $(BUILD_DIR)/stitch.odb
resize: $(BUILD_DIR)/resize.odb
place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/reports/timing.txt $(BUILD_DIR)/placed.png
report: $(BUILD_DIR)/reports/timing.txt
image: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SDC_FILE) flow/synth.tcl flow/clock_gate_map.v $(SETTINGS)
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan_$(SHAPE).tcl
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan_$(SHAPE).tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb flow/scan_swap.tcl
	$(call run_stage,scan,$(OPENROAD) flow/scan_swap.tcl)

$(BUILD_DIR)/tap.odb: $(BUILD_DIR)/scan.odb flow/tapcell.tcl
	$(call run_stage,tap,$(OPENROAD) flow/tapcell.tcl)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/tap.odb flow/pdn_$(SHAPE).tcl
	$(call run_stage,pdn,$(OPENROAD) flow/pdn_$(SHAPE).tcl)

$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/pdn.odb flow/global_place.tcl
	$(call run_stage,gplace,$(OPENROAD) flow/global_place.tcl)

# Chains are stitched by location before repair, so that repair sees their wires.
$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/gplace.odb flow/scan_stitch.tcl
	$(call run_stage,stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD_DIR)/resize.odb: $(BUILD_DIR)/stitch.odb flow/resize.tcl
	$(call run_stage,resize,$(OPENROAD) flow/resize.tcl)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/resize.odb flow/detail_place.tcl
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD_DIR)/reports/timing.txt: $(BUILD_DIR)/placed.odb flow/report.tcl
	$(call run_stage,report,$(OPENROAD) flow/report.tcl)

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/image.py
	$(call run_stage,image,klayout -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/placed.def \
	  -rd png_file=$@ -rd width_px=1200 -rd extra_lefs="$(IMAGE_LEFS)")

# PARTITION VIEWS
# Each Liberty view is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output.
PARTITION_VIEWS := $(PARTITION_DIR)/rre_part.lef $(PARTITION_DIR)/rre_part_slow.lib \
	$(PARTITION_DIR)/rre_part_typical.lib $(PARTITION_DIR)/rre_part_fast.lib

ifeq ($(LEVEL),rre_part)
abstract: $(PARTITION_VIEWS)

$(PARTITION_DIR)/rre_part_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/abstract.tcl
	@mkdir -p $(PARTITION_DIR)
	$(call run_stage,abstract_$*,VIEW_CORNER=$* $(OPENROAD) flow/abstract.tcl)

$(PARTITION_DIR)/rre_part.lef: $(PARTITION_DIR)/rre_part_slow.lib

# Views from the globally routed partition, with estimated wires, so that the top can be placed and
# given its tree while the partition routes. Their LEF's obstructions are the unrouted partition's,
# so the top stops at its tree and, once the partition's own views are written, moves onto their
# LEF (abstract_swap, below) and routes from there:
#   make early-views; make LEVEL=rre_top PARTITION_DIR=$(EARLY_DIR) -o abstract cts
#   make LEVEL=rre_top -o build/rre_top/cts.odb gds
EARLY_DIR := build/rre_part_early
.PHONY: early-views
early-views: $(BUILD_DIR)/grt.odb flow/abstract.tcl
	@mkdir -p $(EARLY_DIR)/reports
	cp $(BUILD_DIR)/reports/scan_chains.txt $(EARLY_DIR)/reports/
	for corner in slow typical fast; do \
	  $(MAKE) early-view-$$corner || exit 1; \
	done

early-view-%:
	$(call run_stage,early_view_$*,VIEW_CORNER=$* VIEW_SOURCE=grt PARTITION_DIR=$(EARLY_DIR) $(OPENROAD) flow/abstract.tcl)
else
abstract $(PARTITION_VIEWS) &:
	$(MAKE) LEVEL=rre_part BUILD_DIR=$(PARTITION_DIR) abstract

$(BUILD_DIR)/floorplan.odb: $(PARTITION_VIEWS)
endif

# CLOCK TREE AND ROUTING
# Each stage reads the checkpoint before it, so a run restarts from the stage whose script changed.
FINAL_FILES := $(addprefix $(BUILD_DIR)/final.,odb def v sdc spef)

.PHONY: cts grt route eco vt fill final gds routed-image signoff
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
vt: $(BUILD_DIR)/vt.odb
fill: $(BUILD_DIR)/fill.odb
final: $(FINAL_FILES)
gds: $(BUILD_DIR)/final.gds
routed-image: $(BUILD_DIR)/final.png

# The top builds its own trunk to the partitions' clock pins.
CLOCK_TREE_SCRIPT := flow/clock_tree$(if $(filter rre_top,$(LEVEL)),_top).tcl

$(BUILD_DIR)/tree.odb: $(BUILD_DIR)/placed.odb $(CLOCK_TREE_SCRIPT) flow/clock_groups.tcl
	$(call run_stage,clock_tree,$(OPENROAD) $(CLOCK_TREE_SCRIPT))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/tree.odb flow/clock_repair.tcl
	$(call run_stage,clock_repair,$(OPENROAD) flow/clock_repair.tcl)

# A database keeps the LEF that it was floorplanned with, so before its first route the top's design
# moves into a database read with the partition's LEF in PARTITION_DIR. The top then routes on the
# abstract that it is signed off with, whichever views gave its placement and tree.
ROUTE_START := $(if $(filter rre_top,$(LEVEL)),cts_views.odb,cts.odb)
$(BUILD_DIR)/cts_views.odb: $(BUILD_DIR)/cts.odb $(PARTITION_DIR)/rre_part.lef flow/abstract_swap.tcl
	$(call run_stage,abstract_swap,SWAP_FROM=cts.odb SWAP_TO=cts_views.odb $(OPENROAD) flow/abstract_swap.tcl)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/$(ROUTE_START) flow/global_route.tcl
	$(call run_stage,global_route,ROUTE_START=$(ROUTE_START) $(OPENROAD) flow/global_route.tcl)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/grt.odb flow/detail_route.tcl
	$(call run_stage,detail_route,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/detail_route.tcl)

# One round of repair on extracted parasitics, then the changed nets are routed again.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl
	$(call run_stage,eco,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/eco.tcl)

# Faster thresholds where the second route left setup short; the wires stay as they are.
$(BUILD_DIR)/vt.odb: $(BUILD_DIR)/eco.odb flow/vt_swap.tcl
	$(call run_stage,vt_swap,$(OPENROAD) flow/vt_swap.tcl)

$(BUILD_DIR)/fill.odb: $(BUILD_DIR)/vt.odb flow/fill.tcl
	$(call run_stage,fill,$(OPENROAD) flow/fill.tcl)

$(FINAL_FILES) &: $(BUILD_DIR)/fill.odb flow/final.tcl
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream.py
	$(call run_stage,gds,klayout -zz -r flow/stream.py -rd design=$(LEVEL) -rd def_file=$(BUILD_DIR)/final.def \
	  -rd gds_file=$@ -rd extra_lefs="$(IMAGE_LEFS)" \
	  -rd extra_gds="$(if $(filter rre_top,$(LEVEL)),$(PARTITION_DIR)/final.gds)")

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/image.py
	$(call run_stage,routed_image,klayout -zz -r flow/image.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd png_file=$@ -rd width_px=1200 -rd extra_lefs="$(IMAGE_LEFS)")

# SIGN-OFF
# The configuration finds the netlist, database and GDS under the build folder given here.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

# The own checks run after the command, whatever its verdict, and make fails if either failed.
signoff: $(BUILD_DIR)/final.gds $(if $(filter rre_part,$(LEVEL)),$(PARTITION_VIEWS))
	status=0; \
	signoff run signoff/$(LEVEL).toml -j $(THREADS) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Own checks on the final layout: the scan shift through every chain and the SLVT share at each
# level, and at the top flat timing and the clock across the hierarchy. The RTL checks run too.
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) scan-shift SHIFT_ODB=$(BUILD_DIR)/final.odb SHIFT_PARTITION_ODB=$(PARTITION_DIR)/final.odb || status=1; \
	$(if $(filter rre_top,$(LEVEL)),$(MAKE) vt-share || status=1; $(MAKE) flat-timing || status=1; \
	  $(MAKE) clock-hierarchy || status=1; $(MAKE) drc-blackbox-markers DRC_MARKERS=build/signoff/rre_top/drc/violations.txt || status=1;,python3 scripts/vt_share.py $(BUILD_DIR)/final.v || status=1;) \
	$(MAKE) four-state || status=1; \
	$(MAKE) reset-tree || status=1; \
	exit $$status

# CHECKS
# The partition through global placement with its own checks, sized for CI. check-floorplan
# takes the newer of the placed and the globally placed database.
ci-place:
	$(MAKE) LEVEL=rre_part build/rre_part/gplace.odb
	$(MAKE) LEVEL=rre_part ci-check

.PHONY: ci-check
ci-check:
	$(call run_stage,ci_check,$(OPENROAD) flow/ci_check.tcl)

# Each broken input must make ci-check fail.
.PHONY: ci-place-cases
ci-place-cases:
	$(MAKE) LEVEL=rre_part build/rre_part/gplace.odb
	tests/cases/ci_place/run.sh

check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --level $(LEVEL) --settings flow/settings/$(LEVEL).tcl --odb "$(CHECK_ODB)"

check-floorplan-cases:
	tests/cases/check_floorplan/run.sh

model:
	$(MAKE) -C model model

clean-level:
	rm -rf $(BUILD_DIR)

-include mk/check.mk
