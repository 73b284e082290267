# recon: synthesis, floorplan and placement

DESIGN := recon
BUILD ?= build/$(DESIGN)
THREADS := 4
SDC := constraints/recon.sdc

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# the platform's views where it has them, as sign-off reads them, else the kit's
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(3)) $(KIT)/$(2)/$(1)/$(3))
TECH_LEF := $(call view,lef,sg13g2_stdcell,sg13g2_tech.lef)
STD_LIB_SLOW := $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_slow_1p08V_125C.lib)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(call view,lib,sg13g2_sram,$(macro)_slow_1p08V_125C.lib))

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PDK_ROOT PLATFORM_DIR
export RESULTS := $(BUILD)
export SDC_FILE := $(SDC)

include tools/tools.mk

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pins macros scan pdn global_place scan_stitch place picture \
	check_floorplan check_floorplan_bad equivalence early signoff_sources ci clean FORCE
all: place

# A stage reruns when the content of its inputs or settings changes, not their dates: each stamp
# holds the sums of its inputs and is rewritten only when they differ.
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC) design.json
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(THREADS) $(RTL_FILES)))
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; false; }
	$(LAYOUT) flow/unit_report.tcl > $(LOGS)/unit_report.log 2>&1 || { tail -20 $(LOGS)/unit_report.log; false; }
synth: $(BUILD)/1_synth.v

# Layout stages: name, checkpoint read, checkpoint written, script. Each stage also reads the
# common settings and the constraints.
LAYOUT_COMMON = flow/setup.tcl $(SDC)
define layout_stage
$(eval $(call content_stamp,$(1),$(BUILD)/$(2) flow/$(4).tcl $(LAYOUT_COMMON) $(5),$(THREADS)))
$(BUILD)/$(3): $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/$(4).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; false; }
	$(LAYOUT_LOG_CHECK) $(LOGS)/$(1).log
$(1): $(BUILD)/$(3)
endef

$(eval $(call layout_stage,floorplan,1_synth.v,2_1_floorplan.odb,floorplan))
$(eval $(call layout_stage,pins,2_1_floorplan.odb,2_2_pins.odb,pins,flow/pin_order.txt))
$(eval $(call layout_stage,macros,2_2_pins.odb,2_3_macros.odb,macros))
$(eval $(call layout_stage,scan,2_3_macros.odb,2_4_scan.odb,scan_swap))
$(eval $(call layout_stage,pdn,2_4_scan.odb,2_5_pdn.odb,pdn))
$(eval $(call layout_stage,global_place,2_5_pdn.odb,3_1_global_place.odb,global_place))
$(eval $(call layout_stage,scan_stitch,3_1_global_place.odb,3_2_scan_stitch.odb,scan_stitch))
$(eval $(call layout_stage,place,3_2_scan_stitch.odb,3_place.odb,detail_place))

# picture of the placed layout
$(BUILD)/place.png: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ \
		openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; false; }
picture: $(BUILD)/place.png

# floorplan and scan targets on the placed design, and a wrong pin order that it must refuse
check_floorplan: $(BUILD)/3_place.odb
	$(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; false; }
	@grep -h '^check_floorplan' $(LOGS)/check_floorplan.log
check_floorplan_bad: $(BUILD)/3_place.odb
	@if PIN_ORDER=tests/cases/floorplan/swapped_pin_order.txt $(LAYOUT) flow/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a swapped pin order"; false; \
	else grep -h 'FAIL' $(LOGS)/check_floorplan_bad.log; echo "check_floorplan refused the swapped pin order, as it must"; fi

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/3_place.odb
	$(EQUIVALENCE) $(BUILD)/3_place_functional.v $(BUILD)/stages $(BUILD)/equivalence

# sign-off on the sources, and on the constraints and taps of the placed layout
signoff_sources:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff_sources
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def --out $(BUILD)/signoff_early

ci: signoff_sources place check_floorplan check_floorplan_bad equivalence early

clean:
	rm -rf $(BUILD)

FORCE:
