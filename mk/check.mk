# LANDING CHECKS
.PHONY: check bench mutants

check:
	bash scripts/check.sh

bench:
	signoff run signoff/rre_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	signoff run signoff/rre_top.toml --only mutants --out build/signoff/mutants_top

# SCAN AND RESET CHECKS
.PHONY: scan-shift scan-shift-cases scan-stitch-cases four-state four-state-cases reset-tree reset-tree-cases
SHIFT_ODB ?= $(BUILD_DIR)/stitch.odb
SHIFT_PARTITION_ODB ?= $(PARTITION_DIR)/stitch.odb

scan-shift:
	python3 scripts/scan_shift_sim.py --top $(LEVEL) --odb $(SHIFT_ODB) \
	  $(if $(filter rre_top,$(LEVEL)),--odb $(SHIFT_PARTITION_ODB)) \
	  --chains $(BUILD_DIR)/reports/scan_chains.txt --work $(BUILD_DIR)/scan_shift

scan-shift-cases:
	tests/cases/scan_shift/run.sh

scan-stitch-cases:
	tests/cases/scan_stitch/run.sh

four-state:
	python3 scripts/four_state_sim.py --work build/check/four_state_rtl

four-state-cases:
	tests/cases/four_state/run.sh

reset-tree:
	python3 scripts/check_reset_tree.py --work build/check/reset_tree_rtl

reset-tree-cases:
	tests/cases/reset_tree/run.sh

# FLAT CHECKS
# Flat timing and the clock tree across the hierarchy run one STA session per corner, slow then fast,
# since several corners in one session mix their clock latencies.
.PHONY: flat-timing flat-timing-cases clock-hierarchy clock-hierarchy-cases vt-share vt-share-cases
FLAT_TOP_NETLIST ?= build/rre_top/final.v
FLAT_PART_NETLIST ?= build/rre_part/final.v
FLAT_TOP_SPEF ?= build/rre_top/final.spef
FLAT_PART_SPEF ?= build/rre_part/final.spef
FLAT_SDC ?= flow/sdc/rre_top.sdc
FLAT_REPORT_DIR ?= build/check/flat
FLAT_DRY_RUN ?=
FLAT_CLOCKS ?= propagated
FLAT_CORNERS := slow fast
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_SDC=$(FLAT_SDC) \
	FLAT_REPORT_DIR=$(FLAT_REPORT_DIR) FLAT_DRY_RUN="$(FLAT_DRY_RUN)" FLAT_CLOCKS=$(FLAT_CLOCKS)

# Runs scripts/flat_timing.tcl at each corner and passes only if every corner printed its PASS line.
define flat_session
	@mkdir -p $(FLAT_REPORT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_REPORT_DIR)/$(1)_$$corner.log; \
	  $(FLAT_ENV) FLAT_CHECK=$(2) FLAT_CORNER=$$corner \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -v "^Warning" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^$(3) $$corner: PASS" $$log; then failed=1; fi; \
	done; \
	exit $$failed
endef

flat-timing:
	$(call flat_session,flat_timing,timing,flat timing)

clock-hierarchy:
	$(call flat_session,clock_hierarchy,clocks,clock hierarchy)

vt-share:
	python3 scripts/vt_share.py --copies rre_part=4 $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)

flat-timing-cases:
	tests/cases/flat_timing/run.sh

clock-hierarchy-cases:
	tests/cases/clock_hierarchy/run.sh

vt-share-cases:
	tests/cases/vt_share/run.sh

# DRC MARKERS ON BLACK BOXES
# The top's sign-off draws no LEF pins into the SRAMs inside a partition's GDS, so the partition's
# via arrays on their M4 rails read as separate shapes there (M4.W.3). This check holds each such
# marker to a supply pin of those SRAMs.
.PHONY: drc-blackbox-markers drc-blackbox-markers-cases
DRC_MARKERS ?= build/signoff/rre_top/drc/violations.txt
SRAM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

drc-blackbox-markers:
	python3 scripts/drc_blackbox_markers.py --markers $(DRC_MARKERS) --rule M4.W.3 --layer M4 \
	  --top-def $(FLAT_TOP_NETLIST:.v=.def) --block-def $(FLAT_PART_NETLIST:.v=.def) --block-master rre_part \
	  --lef $(SRAM_LEF_DIR)/fakeram7_64x256.lef --lef $(SRAM_LEF_DIR)/fakeram7_64x28.lef

drc-blackbox-markers-cases:
	tests/cases/drc_blackbox_markers/run.sh
