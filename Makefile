# recon: synthesis, layout to GDS and sign-off

DESIGN := recon
BUILD ?= build/$(DESIGN)
THREADS := 4
# back-end stages run on 8 threads; CPUS pins them to a set of cores, such as CPUS=0-7
BACKEND_THREADS := 8
CPUS ?=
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

PYTHON_EXE ?= python3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PDK_ROOT PLATFORM_DIR
export RESULTS := $(BUILD)
export SDC_FILE := $(SDC)

include tools/tools.mk
include tb/bench.mk

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pins macros scan pdn global_place scan_stitch place picture \
	check_floorplan check_floorplan_bad check_floorplan_outline_bad equivalence early signoff_sources ci clean FORCE \
	cts global_route detail_route fill eco final gds final_picture route signoff own_checks \
	check_grid check_grid_bad check_top_metal2 check_top_metal2_bad check_final_floorplan \
	check_clock_slew check_clock_slew_bad check_bad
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
# common settings, the constraints and the router's hooks.
LAYOUT_COMMON = flow/setup.tcl $(SDC) $(LAYOUT_HOOKS)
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

# Back-end stages: the same as above on BACKEND_THREADS, with the scene settings of setup.tcl
define backend_stage
$(eval $(call content_stamp,$(1),$(BUILD)/$(2) flow/$(4).tcl $(LAYOUT_COMMON) $(5),$(BACKEND_THREADS)))
$(BUILD)/$(3): $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	$(LAYOUT_BACKEND) flow/$(4).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; false; }
	$(LAYOUT_LOG_CHECK) $(LOGS)/$(1).log
$(1): $(BUILD)/$(3)
endef

$(eval $(call backend_stage,cts,3_place.odb,4_cts.odb,clock_tree))
$(eval $(call backend_stage,global_route,4_cts.odb,5_1_global_route.odb,global_route))
$(eval $(call backend_stage,detail_route,5_1_global_route.odb,5_2_route.odb,detail_route))
$(eval $(call backend_stage,fill,5_2_route.odb,5_3_fill.odb,fill))
# ECO_FIXES=FILE names a list of fixes for a real change; run 18's are the default
ECO_FIXES ?= flow/eco_fixes_run18.tcl
export ECO_FIXES
$(eval $(call backend_stage,eco,5_3_fill.odb,6_final.odb,eco,$(ECO_FIXES)))
final: eco

# GDS: the final DEF streamed with the cells' and macros' layouts
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds) $(KIT)/sg13g2_sram/gds/$(macro).gds))
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef,sg13g2_sram,$(macro).lef))
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/merge_gds.py
	STREAM_DEF=$(BUILD)/6_final.def STREAM_GDS=$@ STREAM_TECH=$(PLATFORM_DIR)/sg13g2.lyt \
		STREAM_LEFS="$(TECH_LEF) $(call view,lef,sg13g2_stdcell,sg13g2_stdcell.lef) $(MACRO_LEFS)" \
		STREAM_CELLS="$(GDS_FILES)" $(PYTHON_EXE) flow/merge_gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; false; }
gds: $(BUILD)/6_final.gds
route: gds

# picture of the final layout
$(BUILD)/final.png: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
		openroad -exit -no_init flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 || { tail -20 $(LOGS)/final_picture.log; false; }
final_picture: $(BUILD)/final.png

# picture of the placed layout
$(BUILD)/place.png: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ \
		openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; false; }
picture: $(BUILD)/place.png

.PHONY: units_picture congestion_picture pictures
pictures: units_picture congestion_picture

# Review pictures: the placement with the cells coloured by unit, and the gcells that the global
# router reported congested in its last pass
$(BUILD)/units.png: $(BUILD)/3_place.odb flow/picture_units.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ \
		openroad -exit -no_init -threads $(THREADS) flow/picture_units.tcl > $(LOGS)/units_picture.log 2>&1 || { tail -20 $(LOGS)/units_picture.log; false; }
	@sed -n '/^unit /,/^(no unit)/p' $(LOGS)/units_picture.log
units_picture: $(BUILD)/units.png

$(BUILD)/congestion.png: $(BUILD)/5_1_global_route.odb flow/picture_congestion.py
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/picture_congestion.py --report $(BUILD)/reports/congestion_repaired.rpt --def $(BUILD)/3_place.def \
		--png $@ > $(LOGS)/congestion_picture.log 2>&1 || { cat $(LOGS)/congestion_picture.log; false; }
	@cat $(LOGS)/congestion_picture.log
congestion_picture: $(BUILD)/congestion.png

# floorplan and scan targets on the placed design, and a wrong pin order that it must refuse
check_floorplan: $(BUILD)/3_place.odb
	$(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { cat $(LOGS)/check_floorplan.log; false; }
	@grep -h '^check_floorplan' $(LOGS)/check_floorplan.log
check_floorplan_bad: $(BUILD)/3_place.odb
	@if PIN_ORDER=tests/cases/floorplan/swapped_pin_order.txt $(LAYOUT) flow/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a swapped pin order"; false; \
	else grep -h 'FAIL' $(LOGS)/check_floorplan_bad.log; echo "check_floorplan refused the swapped pin order, as it must"; fi

# Stage units each on one side of every macro row, with their crossing nets counted, at placement and
# on the final layout (where clock nets must also keep clear of the rows' macros), and a placement
# with one normal-vector register moved across the template row, which the check must refuse
.PHONY: check_crossing check_crossing_place check_crossing_bad
check_crossing_place: $(BUILD)/3_place.odb
	CROSSING_CHECKPOINT=3_place CROSSING_REPORT=$(BUILD)/reports/crossing_place.txt $(LAYOUT) flow/crossing_report.tcl \
		> $(LOGS)/check_crossing_place.log 2>&1 || { tail -5 $(LOGS)/check_crossing_place.log; false; }
	@grep -h '^crossing' $(LOGS)/check_crossing_place.log
check_crossing: $(BUILD)/6_final.odb
	CROSSING_CHECKPOINT=6_final CROSSING_REPORT=$(BUILD)/reports/crossing_final.txt $(LAYOUT) flow/crossing_report.tcl \
		> $(LOGS)/check_crossing.log 2>&1 || { tail -5 $(LOGS)/check_crossing.log; false; }
	@grep -h '^crossing' $(LOGS)/check_crossing.log
check_crossing_bad: $(BUILD)/3_place.odb
	@if CROSSING_PLANT=1 CROSSING_CHECKPOINT=3_place CROSSING_REPORT=$(BUILD)/reports/crossing_bad.txt $(LAYOUT) \
		flow/crossing_report.tcl > $(LOGS)/check_crossing_bad.log 2>&1; then \
		echo "check_crossing passed a normal-vector register above the template row"; false; \
	elif grep -q 'crossing: 1 stage units on both sides' $(LOGS)/check_crossing_bad.log && \
		grep -q '^split u_lane0.u_nv ' $(BUILD)/reports/crossing_bad.txt; then \
		grep -h '^split' $(BUILD)/reports/crossing_bad.txt; echo "check_crossing refused the moved register, as it must"; \
	else tail -5 $(LOGS)/check_crossing_bad.log; echo "check_crossing_bad: the check failed on something else"; false; fi

# the same register moved on the final layout, where its clock net then passes the template macro
.PHONY: check_crossing_final_bad
check_crossing_final_bad: $(BUILD)/6_final.odb
	@if CROSSING_PLANT=1 CROSSING_CHECKPOINT=6_final CROSSING_REPORT=$(BUILD)/reports/crossing_final_bad.txt $(LAYOUT) \
		flow/crossing_report.tcl > $(LOGS)/check_crossing_final_bad.log 2>&1; then \
		echo "check_crossing passed a normal-vector register and its clock net across the template row"; false; \
	elif grep -q 'crossing: 1 stage units on both sides of a macro row, 1 clock nets round' $(LOGS)/check_crossing_final_bad.log; then \
		grep -h '^split\|^clock_split' $(BUILD)/reports/crossing_final_bad.txt; \
		echo "check_crossing refused the moved register and its clock net, as it must"; \
	else tail -5 $(LOGS)/check_crossing_final_bad.log; echo "check_crossing_final_bad: the check failed on something else"; false; fi

# The 20 worst setup paths at global route ahead of its repair, from the clock-tree checkpoint, with
# clock arrivals, cell and wire delay and where their ends sit (flow/repair_paths.py)
REPAIR_PATHS_DIR = $(BUILD)/repair_paths
.PHONY: repair_paths
repair_paths: $(BUILD)/4_cts.odb
	@mkdir -p $(REPAIR_PATHS_DIR) $(LOGS)
	ln -sf $(abspath $(BUILD)/4_cts.odb) $(REPAIR_PATHS_DIR)/4_cts.odb
	RESULTS=$(REPAIR_PATHS_DIR) GLOBAL_ROUTE_PATHS=1 $(LAYOUT_BACKEND) flow/global_route.tcl > $(LOGS)/repair_paths.log 2>&1 \
		|| { tail -20 $(LOGS)/repair_paths.log; false; }
	for stage in before_design_repair before_timing_repair; do \
		$(PYTHON_EXE) flow/repair_paths.py $(REPAIR_PATHS_DIR)/reports/global_route_paths_$$stage.txt \
			> $(REPAIR_PATHS_DIR)/$$stage.rst || exit 1; \
	done
	@head -5 $(REPAIR_PATHS_DIR)/before_timing_repair.rst

# Standard-cell area of the final layout by kind of cell (flow/area_by_kind.tcl)
.PHONY: area_by_kind
area_by_kind: $(BUILD)/6_final.odb
	$(LAYOUT) flow/area_by_kind.tcl > $(LOGS)/area_by_kind.log 2>&1 || { tail -20 $(LOGS)/area_by_kind.log; false; }
	@cat $(BUILD)/reports/area_by_kind.txt

# Worst capture-mode paths that test mode alone enables (observers' trees, the bus domain on clk and
# its crossings), on sign-off's extraction of the final netlist at the slow and fast corners
.PHONY: capture_paths
CAPTURE_LIBS_slow = $(STD_LIB_SLOW) $(MACRO_LIBS_SLOW)
CAPTURE_LIBS_fast = $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_fast_1p32V_m40C.lib) \
	$(foreach macro,$(MACROS),$(call view,lib,sg13g2_sram,$(macro)_fast_1p32V_m55C.lib))
CAPTURE_SPEF_slow = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CAPTURE_SPEF_fast = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
capture_paths:
	@mkdir -p $(LOGS); status=0; for corner in slow fast; do \
		case $$corner in slow) libs="$(CAPTURE_LIBS_slow)"; spef=$(CAPTURE_SPEF_slow);; \
			*) libs="$(CAPTURE_LIBS_fast)"; spef=$(CAPTURE_SPEF_fast);; esac; \
		test -s $$spef || { echo "capture_paths: no sign-off extraction $$spef"; status=1; continue; }; \
		env CAPTURE_CORNER=$$corner CAPTURE_LIBS="$$libs" CAPTURE_NETLIST=$(BUILD)/6_final.v CAPTURE_TOP=$(DESIGN) \
			CAPTURE_SPEF=$$spef CAPTURE_REPORT=$(BUILD)/reports/capture_paths_$$corner.txt \
			sta -no_init -exit -threads $(THREADS) flow/capture_paths.tcl > $(LOGS)/capture_paths_$$corner.log 2>&1 && \
			test -s $(BUILD)/reports/capture_paths_$$corner.txt || { tail -5 $(LOGS)/capture_paths_$$corner.log; status=1; continue; }; \
		cat $(BUILD)/reports/capture_paths_$$corner.txt; done; exit $$status

# the placed layout on a die wider than the frozen outline, which the check must refuse
check_floorplan_outline_bad: $(BUILD)/3_place.odb
	$(LAYOUT) tests/cases/floorplan/wider_die.tcl > $(LOGS)/check_floorplan_outline_bad.log 2>&1 || { tail -20 $(LOGS)/check_floorplan_outline_bad.log; false; }
	@if CHECKPOINT=check_bad/wider_die $(LAYOUT) flow/check_floorplan.tcl >> $(LOGS)/check_floorplan_outline_bad.log 2>&1; then \
		echo "check_floorplan passed a die of another size"; false; \
	elif grep -h 'FAIL outline' $(LOGS)/check_floorplan_outline_bad.log; then \
		echo "check_floorplan refused the wider die, as it must"; \
	else echo "check_floorplan_outline_bad: the check failed on something else"; false; fi

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/3_place.odb
	$(EQUIVALENCE) $(BUILD)/3_place_functional.v $(BUILD)/stages $(BUILD)/equivalence

# sign-off on the sources, and on the constraints and taps of the placed layout
signoff_sources:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_sources
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def --out $(BUILD)/signoff_early

# the same on the final netlist, which sign-off's own check proves only in part
$(BUILD)/6_final_functional.v: $(BUILD)/6_final.odb flow/functional_netlist.py
	$(PYTHON_EXE) flow/functional_netlist.py $(BUILD)/6_final.v $@
equivalence_final: $(BUILD)/6_final_functional.v
	$(EQUIVALENCE) $(BUILD)/6_final_functional.v $(BUILD)/stages $(BUILD)/equivalence_final

# The RTL against the RTL of the frozen layout, with test mode and scan off, in proofs joined by
# substitution (doc/equivalence.rst). Two groups of lane units, the solver with the transparency unit
# (for each lane's LANE value) and the input stage with the pedestal tracker and normal vector, are
# proved equal to release 1.3's groups in every cycle by k-induction; the RTL with release 1.3's
# groups in place of its own is proved equal to the frozen RTL (read from git) at every output and
# macro input. Both references carry release 1.7's functional mends as patches, so that each proof
# compares the gated RTL with ungated RTL of the same function.
FROZEN_COMMIT := d8fb879
RELEASE_RTL_COMMIT := de3ceea
PAIR_FILES := tri_solver.v solver_multiplier.v transparency.v input_stage.v pedestal_tracker.v normal_vector.v \
	template_multiplier.v
PROOF_DIR = $(BUILD)/proof
# seconds for each task of the pair proof; the frozen proof has its own budget in tools/
PROOF_TIMEOUT := 1800
SOLVER_PROOF = python3 formal/solver_proof.py --reference $(RELEASE_RTL_COMMIT) --timeout $(PROOF_TIMEOUT)
RELEASE_MENDS := formal/front_mends.patch
FROZEN_MENDS := formal/frozen_mends.patch

define frozen_trees
rm -rf $(BUILD)/frozen_rtl $(BUILD)/$(1) && mkdir -p $(BUILD)/frozen_rtl $(BUILD)/$(1) $(LOGS) && \
{ git archive -o $(BUILD)/frozen_rtl.tar $(FROZEN_COMMIT) rtl design.json || \
	{ echo "$(2): the frozen RTL of commit $(FROZEN_COMMIT) can't be read from git"; false; }; } && \
tar -xf $(BUILD)/frozen_rtl.tar -C $(BUILD)/frozen_rtl && cp -r rtl design.json $(BUILD)/$(1)/ && \
for file in $(PAIR_FILES); do git show $(RELEASE_RTL_COMMIT):rtl/$$file > $(BUILD)/$(1)/rtl/$$file || \
	{ echo "$(2): release 1.3's rtl/$$file can't be read from git"; exit 1; }; done && \
{ patch -s -p1 -d $(BUILD)/frozen_rtl -i $(CURDIR)/$(FROZEN_MENDS) && \
	patch -s -p1 -d $(BUILD)/$(1) -i $(CURDIR)/$(RELEASE_MENDS) || \
	{ echo "$(2): the mends don't apply to the reference RTL"; false; }; }
endef

.PHONY: equivalence_pair equivalence_pair_bad
PAIR_RUNS := solver:0 solver:1 front:0
equivalence_pair:
	@mkdir -p $(LOGS)
	@status=0; for run in $(PAIR_RUNS); do \
		group=$${run%%:*}; lane=$${run#*:}; log=$(LOGS)/equivalence_pair_$$group$$lane.log; \
		$(SOLVER_PROOF) --reference-patch $(RELEASE_MENDS) --group $$group --lane $$lane \
			--out $(PROOF_DIR)/$$group$$lane > $$log 2>&1 || status=1; \
		grep -h '^solver_proof' $$log; \
	done; exit $$status

equivalence_frozen: equivalence_pair
	@$(call frozen_trees,composed_rtl,equivalence_frozen)
	$(EQUIVALENCE) --rtl $(BUILD)/frozen_rtl $(BUILD)/composed_rtl $(BUILD)/equivalence_frozen

# the RTL with the write strobe inverted in the memory enable of one macro, which the frozen proof must refuse
equivalence_frozen_bad:
	@$(call frozen_trees,bad_rtl,equivalence_frozen_bad)
	patch -s -p1 -d $(BUILD)/bad_rtl < tests/cases/equivalence/inverted_write.patch
	@if $(EQUIVALENCE) --rtl $(BUILD)/frozen_rtl $(BUILD)/bad_rtl $(BUILD)/equivalence_frozen_bad \
		> $(LOGS)/equivalence_frozen_bad.log 2>&1; then \
		echo "equivalence_frozen passed an inverted write strobe"; false; \
	elif grep -q 'against the new RTL: proved' $(LOGS)/equivalence_frozen_bad.log \
		&& grep -q 'against the frozen RTL, test_mode 0: not equal (exit 1)' $(LOGS)/equivalence_frozen_bad.log \
		&& grep -q 'differs at' $(LOGS)/equivalence_frozen_bad.log \
		&& ! grep 'differs at' $(LOGS)/equivalence_frozen_bad.log | grep -v 'u_xpt\.u_macro'; then \
		grep -h 'differs at\|not equal' $(LOGS)/equivalence_frozen_bad.log; \
		echo "equivalence_frozen refused the inverted write strobe, as it must"; \
	else tail -20 $(LOGS)/equivalence_frozen_bad.log; echo "equivalence_frozen_bad: the proof failed on something else"; false; fi

# Two copies that the pair proof must refuse, each by a trace from reset on which an output differs.
# One Cholesky read a cycle late: chol_rd differs within 8 cycles. A record register loaded a cycle
# early, so that rec_data holds the previous fit's fields while rec_valid is high: rec_data differs in
# cycle 54, at the end of the fit requested in cycle 1 (equivalence description, Refusals).
# $(call pair_refusal,NAME,ARGUMENTS,PROPERTY,CYCLE)
define pair_refusal
log=$(LOGS)/equivalence_pair_$(1).log; \
if $(SOLVER_PROOF) --patch tests/cases/equivalence/$(1).patch $(2) --out $(PROOF_DIR)/bad_$(1) > $$log 2>&1; then \
	grep -h '^solver_proof' $$log; echo "equivalence_pair passed $(1)"; status=1; \
elif grep -q "miter: FAIL after" $$log && grep -q "failing property.*$(3)" $$log \
	&& grep -q "failed assertion .* step $(4)$$" $$log && grep -q "counterexample trace: .*trace.vcd" $$log; then \
	grep -h 'miter: \|failing property\|failed assertion\|counterexample trace' $$log | sed 's/,* see .*//; s/^ *SBY *[0-9:]* \[[^]]*\] //'; \
	echo "equivalence_pair refused $(1), as it must"; \
else tail -20 $$log; echo "equivalence_pair_bad: $(1) failed on something else"; status=1; fi
endef

STALE_RECORD_SEARCH := 55
equivalence_pair_bad:
	@mkdir -p $(LOGS)
	@status=0; \
	$(call pair_refusal,delayed_cholesky_read,--search 8,gated_pair_chol_rd == plain_pair_chol_rd,3); \
	$(call pair_refusal,stale_record,--search $(STALE_RECORD_SEARCH) --one-fit,gated_pair_rec_data == plain_pair_rec_data,54); \
	exit $$status

ci: signoff_sources place check_floorplan check_floorplan_bad check_floorplan_outline_bad check_crossing_place check_crossing_bad \
	equivalence early \
	check_test_model_bad check_atpg patterns_short

# Whole sign-off: the main run on the functional workload, a second one on the BIST workload for
# power and drop, then our own checks and the hand-off views. Every part runs; the target fails if any failed.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_BIST_OUT ?= build/signoff/$(DESIGN)_bist
# SIGNOFF_FLAGS=--record writes the main run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/6_final.gds $(BUILD)/final.png
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1 || status=1; \
	tail -1 $(LOGS)/signoff.log; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D case=bist -D workload=test=bist \
		-D power_from=bist_from_ns -D power_to=bist_to_ns --only power,ir \
		--out $(SIGNOFF_BIST_OUT) > $(LOGS)/signoff_bist.log 2>&1 || status=1; \
	tail -1 $(LOGS)/signoff_bist.log; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D workload=test=workload --only power \
		--out $(SIGNOFF_WORKLOAD_OUT) > $(LOGS)/signoff_workload.log 2>&1 || status=1; \
	tail -1 $(LOGS)/signoff_workload.log; \
	$(MAKE) --no-print-directory -k own_checks || status=1; \
	$(MAKE) --no-print-directory views liberty_ports || status=1; \
	$(MAKE) --no-print-directory power_groups power_units equivalence_final equivalence_frozen || status=1; \
	$(MAKE) --no-print-directory check_gating_bist check_gating_bist_bad || status=1; \
	exit $$status

# our own checks on the final layout, and each on a bad input that it must refuse
own_checks: check_grid check_top_metal2 check_final_floorplan check_crossing check_clock_slew check_scan check_xprop \
	check_gating patterns check_patterns check_fault_sample check_transition_sample check_stil check_bad
check_bad: check_floorplan_bad check_floorplan_outline_bad check_crossing_bad check_crossing_final_bad check_grid_bad check_top_metal2_bad check_clock_slew_bad check_scan_bad check_xprop_bad \
	check_grid_unread check_top_metal2_unread check_floorplan_wiring_bad check_clock_slew_unread check_scan_unread \
	liberty_ports_bad check_xprop_unsampled power_groups_bad power_units_bad check_test_model_bad \
	check_atpg check_patterns_bad check_patterns_unread check_patterns_empty equivalence_frozen_bad equivalence_pair_bad \
	check_gating_bad check_gating_solver_bad check_gating_unread \
	check_transition_rise_bad check_transition_fall_pin_bad check_transition_held_bad check_transition_sample_bad \
	check_stil_bad launch_power_bad launch_power_unread

# drop and current density of every grid wire and via at 1.25 times each peak case
check_grid:
	$(PYTHON_EXE) flow/check_grid.py --def $(BUILD)/6_final.def --lef $(TECH_LEF) \
		--run $(SIGNOFF_OUT) --run $(SIGNOFF_BIST_OUT) > $(LOGS)/check_grid.log 2>&1 || { cat $(LOGS)/check_grid.log; false; }
	@cat $(LOGS)/check_grid.log
check_grid_bad:
	@mkdir -p $(LOGS)
	@if $(PYTHON_EXE) flow/check_grid.py --def tests/cases/grid/grid.def --lef $(TECH_LEF) \
		--run tests/cases/grid/run --run tests/cases/grid/missing > $(LOGS)/check_grid_bad.log 2>&1; then \
		echo "check_grid passed an overloaded strap"; false; \
	else grep -h 'FAIL' $(LOGS)/check_grid_bad.log; echo "check_grid refused the bad grid, as it must"; fi

.PHONY: check_grid_unread check_top_metal2_unread check_floorplan_wiring_bad check_clock_slew_unread check_scan_unread

# supply wiring and current segments that the check can't read or judge
check_grid_unread:
	@mkdir -p $(LOGS)
	@if $(PYTHON_EXE) flow/check_grid.py --def tests/cases/grid/unread.def --lef $(TECH_LEF) \
		--run tests/cases/grid/unread > $(LOGS)/check_grid_unread.log 2>&1; then \
		echo "check_grid passed segments that it could not judge"; false; \
	else grep -h 'FAIL' $(LOGS)/check_grid_unread.log; \
		{ grep -q 'FAIL grid wiring: 1 supply' $(LOGS)/check_grid_unread.log && \
			grep -q 'FAIL .* VDD unjudged: 5 of 8 segments' $(LOGS)/check_grid_unread.log; } || \
			{ echo "check_grid_unread: the check failed on something else"; exit 1; }; \
		echo "check_grid refused what it could not read, as it must"; fi

# nothing of the block on TopMetal2
check_top_metal2: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/check_top_metal2.py $(BUILD)/6_final.def $(BUILD)/6_final.gds
check_top_metal2_bad:
	@if $(PYTHON_EXE) flow/check_top_metal2.py tests/cases/top_metal2/strap.def; then \
		echo "check_top_metal2 passed a TopMetal2 strap"; false; \
	else echo "check_top_metal2 refused the TopMetal2 strap, as it must"; fi

# a DEF without its NETS section and with a via that neither it nor the LEF defines, and a GDS without shapes
check_top_metal2_unread:
	@mkdir -p $(LOGS) $(BUILD)/check_bad
	@$(PYTHON_EXE) -c "import klayout.db as db; layout = db.Layout(); layout.create_cell('empty'); layout.write('$(BUILD)/check_bad/empty.gds')"
	@if $(PYTHON_EXE) flow/check_top_metal2.py tests/cases/top_metal2/unread.def $(BUILD)/check_bad/empty.gds \
		> $(LOGS)/check_top_metal2_unread.log 2>&1; then \
		echo "check_top_metal2 passed layouts that it could not read"; false; \
	else cat $(LOGS)/check_top_metal2_unread.log; \
		[ "$$(grep -c 'FAIL .* 0 shapes on TopMetal2, [1-9]' $(LOGS)/check_top_metal2_unread.log)" = 2 ] || \
			{ echo "check_top_metal2_unread: the check failed on something else"; exit 1; }; \
		echo "check_top_metal2 refused what it could not read, as it must"; fi

# pin order and floorplan targets on the final layout
check_final_floorplan: $(BUILD)/6_final.odb
	CHECKPOINT=6_final $(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_final_floorplan.log 2>&1 || { cat $(LOGS)/check_final_floorplan.log; false; }
	@grep -h '^check_floorplan' $(LOGS)/check_final_floorplan.log | grep -v '^check_floorplan ok' || true

# the placed layout with a signal wire on TopMetal1, which the check must refuse
check_floorplan_wiring_bad: $(BUILD)/3_place.odb
	$(LAYOUT) tests/cases/floorplan/top_wire.tcl > $(LOGS)/check_floorplan_wiring_bad.log 2>&1 || { tail -20 $(LOGS)/check_floorplan_wiring_bad.log; false; }
	@if CHECKPOINT=check_bad/top_wire $(LAYOUT) flow/check_floorplan.tcl >> $(LOGS)/check_floorplan_wiring_bad.log 2>&1; then \
		echo "check_floorplan passed a signal wire above Metal5"; false; \
	elif grep -h 'FAIL signal_wiring' $(LOGS)/check_floorplan_wiring_bad.log; then \
		echo "check_floorplan refused the wire above Metal5, as it must"; \
	else echo "check_floorplan_wiring_bad: the check failed on something else"; false; fi

# slew at every clock-tree pin in each mode and corner against the SDC's clock-path limit
check_clock_slew: $(BUILD)/6_final.odb
	$(LAYOUT_BACKEND) flow/check_clock_slew.tcl > $(LOGS)/check_clock_slew.log 2>&1 || { grep -h 'check_clock_slew' $(LOGS)/check_clock_slew.log; false; }
	@grep -h '^check_clock_slew' $(LOGS)/check_clock_slew.log
check_clock_slew_bad: $(BUILD)/6_final.odb
	@if LIMIT_SDC=tests/cases/clock_slew/tight_limit.sdc $(LAYOUT_BACKEND) flow/check_clock_slew.tcl \
		> $(LOGS)/check_clock_slew_bad.log 2>&1; then \
		echo "check_clock_slew passed a limit that no tree meets"; false; \
	else grep -h 'FAIL' $(LOGS)/check_clock_slew_bad.log | head -3; echo "check_clock_slew refused the tight limit, as it must"; fi

# pins that the timer can't find or report, which the check must count and refuse
check_clock_slew_unread: $(BUILD)/6_final.odb
	@if CLOCK_PINS=tests/cases/clock_slew/pins.txt $(LAYOUT_BACKEND) flow/check_clock_slew.tcl \
		> $(LOGS)/check_clock_slew_unread.log 2>&1; then \
		echo "check_clock_slew passed pins that it could not check"; false; \
	else grep -h '^check_clock_slew FAIL func_slow' $(LOGS)/check_clock_slew_unread.log; \
		grep -q '^check_clock_slew FAIL func_slow .* 2 not found, 1 not read$$' $(LOGS)/check_clock_slew_unread.log || \
			{ echo "check_clock_slew_unread: the check failed on something else"; exit 1; }; \
		echo "check_clock_slew refused the pins that it could not check, as it must"; fi

.PHONY: check_scan check_scan_bad check_scan_swapped

# Scan shift through every chain of the final netlist, in the simulator with cell models built from
# the Liberty functions. The clock gate has none there, so it takes the bench's model.
SCAN_DIR = $(BUILD)/check_scan
SCAN_REPORT = $(BUILD)/reports/scan_chains.txt
NETLIST_SIM_FILES = $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(SCAN_DIR)/cells.v: $(STD_LIB_SLOW)
	@mkdir -p $(@D) $(LOGS)
	$(call cell_models,$<,$@) > $(LOGS)/cell_models.log 2>&1 || { tail -20 $(LOGS)/cell_models.log; false; }

# $(call scan_shift,NETLIST,NAME): traces the chains against the stitching report, then shifts
define scan_shift
@mkdir -p $(SCAN_DIR) $(LOGS)
@rm -f $(SCAN_DIR)/$(2).args; status=0; \
$(PYTHON_EXE) flow/scan_chains.py $(1) $(SCAN_REPORT) --plusargs $(SCAN_DIR)/$(2).args > $(LOGS)/$(2).log 2>&1 || status=1; \
cat $(LOGS)/$(2).log; \
[ -s $(SCAN_DIR)/$(2).args ] || exit 1; \
printf '%s\n' $(call sim_define,FUNCTIONAL) tests/scan_tb.sv $(1) $(NETLIST_SIM_FILES) > $(SCAN_DIR)/$(2).f; \
$(call sim_netlist,$(SCAN_DIR)/$(2).f,scan_tb,$(SCAN_DIR)/$(2)_cache) $$(cat $(SCAN_DIR)/$(2).args) >> $(LOGS)/$(2).log 2>&1; \
grep -h '^SCAN' $(LOGS)/$(2).log | tail -12; \
grep -q '^SCAN PASS' $(LOGS)/$(2).log || status=1; \
exit $$status
endef

check_scan: $(BUILD)/6_final.odb $(SCAN_DIR)/cells.v
	$(call scan_shift,$(BUILD)/6_final.v,check_scan)

# two flops of chains 0 and 5 trade scan inputs, so both chains end on the other's output
check_scan_bad: $(BUILD)/6_final.odb $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	$(PYTHON_EXE) tests/cases/scan/swap_links.py $(BUILD)/6_final.v $(SCAN_DIR)/swapped.v 0:100 5:700
	@if $(MAKE) --no-print-directory check_scan_swapped > /dev/null 2>&1; then \
		echo "check_scan passed a netlist with swapped chain links"; false; \
	else grep -h 'FAIL' $(LOGS)/check_scan_bad.log | head -6; \
		grep -q '^SCAN FAIL' $(LOGS)/check_scan_bad.log || { echo "check_scan_bad: the shift did not run"; exit 1; }; \
		echo "check_scan refused the swapped links, as it must"; fi
check_scan_swapped:
	$(call scan_shift,$(SCAN_DIR)/swapped.v,check_scan_bad)

# a netlist with a statement that the tracer can't read and a flop without a scan input
check_scan_unread:
	@mkdir -p $(LOGS)
	@if $(PYTHON_EXE) flow/scan_chains.py tests/cases/scan/unread.v tests/cases/scan/unread_chains.txt --chains 1 \
		> $(LOGS)/check_scan_unread.log 2>&1; then \
		echo "scan_chains passed a netlist that it could not read"; false; \
	else grep -h 'FAIL' $(LOGS)/check_scan_unread.log; \
		grep -q 'FAIL .* 1 statements or connections not read, 1 flops without a scan input' $(LOGS)/check_scan_unread.log || \
			{ echo "check_scan_unread: the check failed on something else"; exit 1; }; \
		echo "scan_chains refused the netlist that it could not read, as it must"; fi

.PHONY: check_xprop check_xprop_bad

# Control outputs after reset in a four-state run of the final netlist with the kit's cell models
XPROP_DIR = $(BUILD)/check_xprop
XPROP_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call xprop_run,NETLIST,NAME)
define xprop_run
mkdir -p $(XPROP_DIR) $(LOGS) && \
printf '%s\n' $(call sim_define,FUNCTIONAL) tests/xprop_tb.sv $(1) $(XPROP_CELLS) > $(XPROP_DIR)/$(2).f && \
$(call sim_netlist,$(XPROP_DIR)/$(2).f,xprop_tb,$(XPROP_DIR)/cache) > $(LOGS)/$(2).log 2>&1 && \
grep -q '^XPROP PASS' $(LOGS)/$(2).log
endef

check_xprop: $(BUILD)/6_final.odb
	@{ $(call xprop_run,$(BUILD)/6_final.v,check_xprop) ; } || { cat $(LOGS)/check_xprop.log; false; }
	@grep -h '^XPROP' $(LOGS)/check_xprop.log

# the flop behind bist_done without its reset, so that it starts and stays unknown
check_xprop_bad: $(BUILD)/6_final.odb
	@mkdir -p $(XPROP_DIR)
	$(PYTHON_EXE) tests/cases/xprop/drop_reset.py $(BUILD)/6_final.v $(XPROP_DIR)/no_reset.v bist_done
	@if { $(call xprop_run,$(XPROP_DIR)/no_reset.v,check_xprop_bad) ; } ; then \
		echo "check_xprop passed a netlist whose bist_done has no reset"; false; \
	else grep -h 'FAIL' $(LOGS)/check_xprop_bad.log | head -3; \
		grep -q '^XPROP FAIL at' $(LOGS)/check_xprop_bad.log || { echo "check_xprop_bad: the simulation did not run"; exit 1; }; \
		echo "check_xprop refused the missing reset, as it must"; fi

.PHONY: check_xprop_unsampled

# the bench with its sampling never switched on, against tied outputs, which must fail for lack of samples
check_xprop_unsampled:
	@mkdir -p $(XPROP_DIR) $(LOGS)
	@sed 's/^    checking = 1;$$/    checking = 0;/' tests/xprop_tb.sv > $(XPROP_DIR)/unsampled_tb.sv
	@printf '%s\n' $(call sim_define,FUNCTIONAL) $(XPROP_DIR)/unsampled_tb.sv tests/cases/xprop/tied_outputs.v > $(XPROP_DIR)/unsampled.f
	@if $(call sim_netlist,$(XPROP_DIR)/unsampled.f,xprop_tb,$(XPROP_DIR)/unsampled_cache) > $(LOGS)/check_xprop_unsampled.log 2>&1 && \
		grep -q '^XPROP PASS' $(LOGS)/check_xprop_unsampled.log; then \
		echo "check_xprop passed a run without samples"; false; \
	else grep -h '^XPROP' $(LOGS)/check_xprop_unsampled.log; \
		grep -q '^XPROP FAIL no samples taken' $(LOGS)/check_xprop_unsampled.log || \
			{ echo "check_xprop_unsampled: the run failed on something else"; exit 1; }; \
		echo "check_xprop refused the run without samples, as it must"; fi

.PHONY: patterns patterns_short check_test_model_bad check_atpg check_atpg_classes_bad transition_ceiling \
	transition_trace

# Stuck-at and at-speed transition test of the full-scan netlist: the test model with its
# collapsed fault list, the chain test, launch-on-capture transition patterns, then random and
# SAT-generated stuck-at patterns for the faults left. The generator runs on a fixed thread count
# and seed, so a rerun on the same netlist writes the same patterns.
ATPG_DIR = $(BUILD)/atpg
ATPG_THREADS := 8
ATPG_SEED := 1
ATPG = $(BUILD)/atpg_program/atpg
ATPG_SOURCES = $(wildcard dft/*.cpp)

$(ATPG): $(ATPG_SOURCES) $(wildcard dft/*.hpp)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -pthread -Wall -o $@ $(ATPG_SOURCES) -lcadical

# $(call test_model,NETLIST,MODEL,LOG,OPTIONS)
test_model = $(PYTHON_EXE) dft/test_model.py --netlist $(1) --liberty $(STD_LIB_SLOW) \
	--macro-liberty $(MACRO_LIBS_SLOW) --out $(2) --stats $(2).stats $(4) > $(3) 2>&1 || { tail -20 $(3); false; }

$(ATPG_DIR)/$(DESIGN).model: $(BUILD)/6_final.odb dft/test_model.py flow/scan_chains.py
	@mkdir -p $(@D) $(LOGS)
	$(call test_model,$(BUILD)/6_final.v,$@,$(LOGS)/test_model.log,--chain-report $(SCAN_REPORT))

# $(call shift_complete,SUMMARY): fails unless every fault that disturbs the shift was simulated
# through the whole pattern set. Only the short run may stop them early.
shift_complete = stopped=$$(awk '$$1 == "shift_affecting_stopped" { print $$2 }' $(1)); \
	[ "$$stopped" = 0 ] || { echo "atpg: $${stopped:-no count of} shift faults stopped before the last pattern in $(1)"; false; }

# $(call atpg_run,DIR,EXTRA): patterns, fault classes of both fault models, summary, coverage
# tables, the transition fault listing, the activity of each transition pattern and chain order
define atpg_run
$(ATPG) --model $(1)/$(DESIGN).model --patterns $(1)/$(DESIGN).patterns.tmp --faults $(1)/$(DESIGN).faults \
	--summary $(1)/$(DESIGN).summary --transition-faults $(1)/$(DESIGN).tfaults --activity $(1)/$(DESIGN).activity \
	--threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(2) \
	> $(LOGS)/$(notdir $(1)).log 2>&1 || { rm -f $(1)/$(DESIGN).patterns.tmp; tail -20 $(LOGS)/$(notdir $(1)).log; false; }
$(if $(filter --short,$(2)),true,$(call shift_complete,$(1)/$(DESIGN).summary)) || \
	{ rm -f $(1)/$(DESIGN).patterns.tmp; false; }
$(PYTHON_EXE) dft/fault_report.py --model $(1)/$(DESIGN).model --faults $(1)/$(DESIGN).faults > $(1)/coverage.rst
$(PYTHON_EXE) dft/transition_report.py --model $(1)/$(DESIGN).model --tfaults $(1)/$(DESIGN).tfaults \
	--liberty $(STD_LIB_SLOW) --sites $(1)/$(DESIGN).tfaults.sites > $(1)/transition_coverage.rst
$(PYTHON_EXE) dft/transition_trace.py --model $(1)/$(DESIGN).model --tfaults $(1)/$(DESIGN).tfaults \
	--activity $(1)/$(DESIGN).activity > $(1)/transition_trace.rst
$(PYTHON_EXE) dft/chain_order.py $(1)/$(DESIGN).model $(1)/$(DESIGN).chains
mv $(1)/$(DESIGN).patterns.tmp $(1)/$(DESIGN).patterns
@grep -E '^(faults_|fault_coverage|test_coverage|chain_test|patterns|test_time|transition_(patterns|faults_|test_cov|fault_cov)|stuck_at_patterns)' \
	$(1)/$(DESIGN).summary
endef

patterns: $(ATPG_DIR)/$(DESIGN).patterns
$(ATPG_DIR)/$(DESIGN).patterns: $(ATPG_DIR)/$(DESIGN).model $(ATPG)
	$(call atpg_run,$(ATPG_DIR),)

# transition faults that launch-on-capture can't test, by cause, from the test model alone
transition_ceiling: $(ATPG_DIR)/$(DESIGN).model
	$(PYTHON_EXE) dft/transition_ceiling.py $< --out $(ATPG_DIR)/transition_ceiling.rst

# The undetected transition faults of the last run by cause, as make patterns writes them: the
# ceiling's causes, then the banks that no pattern opens, then the search's classes. It reads the
# run's files and never starts it.
transition_trace:
	$(PYTHON_EXE) dft/transition_trace.py --model $(ATPG_DIR)/$(DESIGN).model --tfaults $(ATPG_DIR)/$(DESIGN).tfaults \
		--activity $(ATPG_DIR)/$(DESIGN).activity > $(ATPG_DIR)/transition_trace.rst
	@cat $(ATPG_DIR)/transition_trace.rst

# a short run on the placed netlist for CI
ATPG_SHORT_DIR = $(BUILD)/atpg_short
patterns_short: $(BUILD)/3_place.odb $(ATPG)
	@mkdir -p $(ATPG_SHORT_DIR) $(LOGS)
	$(call test_model,$(BUILD)/3_place.v,$(ATPG_SHORT_DIR)/$(DESIGN).model,$(LOGS)/test_model_short.log)
	$(call atpg_run,$(ATPG_SHORT_DIR),--short)

# The generator against a naive evaluation of every pattern and fault of a small model, stuck-at
# and transition, the classes and first patterns of its own run on that model against the same
# evaluation, the shift check on that run and on one stopped after a pattern, and two models
# that the generator must refuse: a chain out of order and a combinational loop.
CHECK_ATPG_DIR = $(BUILD)/check_atpg

$(CHECK_ATPG_DIR)/small.faults: tests/cases/atpg/small.model $(ATPG)
	@mkdir -p $(@D) $(LOGS)
	$(ATPG) --model $< --patterns $(@D)/small.patterns --faults $@.tmp --summary $(@D)/small.summary \
		--transition-faults $(@D)/small.tfaults --activity $(@D)/small.activity \
		--threads $(ATPG_THREADS) --seed $(ATPG_SEED) > $(LOGS)/check_atpg_small.log 2>&1 || \
		{ rm -f $@.tmp; tail -20 $(LOGS)/check_atpg_small.log; false; }
	mv $@.tmp $@

check_atpg: $(ATPG) $(CHECK_ATPG_DIR)/small.faults check_atpg_classes_bad
	@mkdir -p $(LOGS) $(BUILD)/check_bad
	$(ATPG) --model tests/cases/atpg/small.model --self-check --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
		> $(LOGS)/check_atpg.log 2>&1 || { tail -20 $(LOGS)/check_atpg.log; false; }
	@tail -1 $(LOGS)/check_atpg.log
	$(ATPG) --model tests/cases/atpg/small.model --self-check --faults $(CHECK_ATPG_DIR)/small.faults \
		--patterns $(CHECK_ATPG_DIR)/small.patterns --transition-faults $(CHECK_ATPG_DIR)/small.tfaults \
		> $(LOGS)/check_atpg_classes.log 2>&1 || { tail -20 $(LOGS)/check_atpg_classes.log; false; }
	@tail -3 $(LOGS)/check_atpg_classes.log
	@$(call shift_complete,$(CHECK_ATPG_DIR)/small.summary)
	@$(ATPG) --model tests/cases/atpg/small.model --patterns $(BUILD)/check_bad/stopped.patterns \
		--faults $(BUILD)/check_bad/stopped.faults --summary $(BUILD)/check_bad/stopped.summary --shift-patterns 1 \
		> $(LOGS)/check_atpg_stopped.log 2>&1 || { tail -20 $(LOGS)/check_atpg_stopped.log; false; }
	@if ( $(call shift_complete,$(BUILD)/check_bad/stopped.summary) ) > $(BUILD)/check_bad/stopped.refusal 2>&1; then \
		echo "check_atpg: the shift check took a run that stopped shift faults"; false; \
	else grep -q '^atpg: [1-9][0-9]* shift faults stopped before the last pattern' $(BUILD)/check_bad/stopped.refusal || \
		{ echo "check_atpg: the shift check failed on something else:"; cat $(BUILD)/check_bad/stopped.refusal; false; }; \
		echo "the shift check refused a run stopped after one pattern, as it must: $$(cat $(BUILD)/check_bad/stopped.refusal)"; fi
	@status=0; for model in small_bad_chain small_loop; do \
		if $(ATPG) --model tests/cases/atpg/$$model.model --patterns $(BUILD)/check_bad/$$model.patterns \
			--faults $(BUILD)/check_bad/$$model.faults --summary $(BUILD)/check_bad/$$model.summary \
			> $(LOGS)/check_atpg_$$model.log 2>&1; then \
			echo "check_atpg: the generator took $$model"; status=1; \
		else echo "the generator refused $$model, as it must: $$(tail -1 $(LOGS)/check_atpg_$$model.log)"; fi; \
	done; exit $$status

# The class check on fault files with one wrong class planted in each, stuck-at and transition.
# $(call planted_classes,MODEL,CASES,CHECKED,KIND): the files of kind stuck or transition
define planted_classes
while read -r from to pattern message; do \
	case "$$from" in ''|'#'*) continue;; esac; \
	bad=$(CHECK_ATPG_DIR)/bad_$(4)_$${from}_$$to; \
	if ! awk -v from=$$from -v to=$$to -v pattern=$$pattern \
		'!done && $$1 == "fault" && $$3 == from { $$3 = to; $$4 = pattern; done = 1 } { print } END { exit !done }' \
		$(3) > $$bad.faults; then echo "check_atpg_classes_bad: no $(4) $$from fault to change"; status=1; continue; fi; \
	if $(ATPG) --model $(1) --self-check --patterns $(CHECK_ATPG_DIR)/small.patterns \
		$(if $(filter transition,$(4)),--faults $(CHECK_ATPG_DIR)/small.faults --transition-faults $$bad.faults,--faults $$bad.faults) \
		> $$bad.log 2>&1; then \
		echo "check_atpg_classes_bad: the class check took a $(4) $$from fault claimed $$to"; status=1; \
	elif ! grep -qF -- "$$message" $$bad.log; then \
		echo "check_atpg_classes_bad: $(4) $$from claimed $$to failed otherwise:"; tail -3 $$bad.log; status=1; \
	else echo "the class check refused a $(4) $$from fault claimed $$to, as it must"; fi; \
done < $(2)
endef

check_atpg_classes_bad: $(CHECK_ATPG_DIR)/small.faults
	@status=0; \
	$(call planted_classes,tests/cases/atpg/small.model,tests/cases/atpg/bad_classes.txt,$<,stuck); \
	$(call planted_classes,tests/cases/atpg/small.model,tests/cases/atpg/bad_transition_classes.txt,$(CHECK_ATPG_DIR)/small.tfaults,transition); \
	exit $$status

# netlists that the test model must refuse, each with the message that it must give
check_test_model_bad:
	@mkdir -p $(BUILD)/check_bad $(LOGS); status=0; \
	while read -r netlist expected message; do \
		case "$$netlist" in ''|'#'*) continue;; esac; \
		$(PYTHON_EXE) dft/test_model.py --netlist tests/cases/atpg/$$netlist --liberty $(STD_LIB_SLOW) \
			--macro-liberty $(word 3,$(MACRO_LIBS_SLOW)) --out $(BUILD)/check_bad/$$netlist.model \
			> $(LOGS)/test_model_$$netlist.log 2>&1; result=$$?; \
		if [ $$result -ne $$expected ] || ! grep -qF -- "$$message" $(LOGS)/test_model_$$netlist.log; then \
			echo "check_test_model_bad: $$netlist gave exit $$result, expected $$expected with: $$message"; status=1; \
		else echo "test model of $$netlist: exit $$result as expected"; fi; \
	done < tests/cases/atpg/expected.txt; exit $$status

.PHONY: power_groups power_groups_bad equivalence_final equivalence_frozen equivalence_frozen_bad

# Power of both sign-off cases by group, with the clock network traced in the final netlist. The
# power runs must exist already, since a prerequisite on them would rerun the sign-off.
power_groups:
	$(PYTHON_EXE) flow/power_groups.py --netlist $(BUILD)/6_final.v $(foreach lib,$(VIEW_LIBS_TYP),--liberty $(lib)) \
		$(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_BIST_OUT)/power/instances.tsv

# a line that can't be read, an instance that the netlist lacks, and a run without its files
power_groups_bad:
	@mkdir -p $(LOGS)
	@if $(PYTHON_EXE) flow/power_groups.py --netlist tests/cases/power_groups/recon.v \
		--liberty $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_typ_1p20V_25C.lib) \
		tests/cases/power_groups/run/power/instances.tsv tests/cases/power_groups/missing/power/instances.tsv \
		> $(LOGS)/power_groups_bad.log 2>&1; then \
		echo "power_groups passed tables that it could not read"; false; \
	else cat $(LOGS)/power_groups_bad.log; \
		{ grep -q 'instances.tsv:4: line not read' $(LOGS)/power_groups_bad.log && \
			grep -q 'is not in the netlist' $(LOGS)/power_groups_bad.log && \
			grep -q 'missing/power/instances.tsv: No such file' $(LOGS)/power_groups_bad.log && \
			grep -q 'FAIL 4 problems in 2 power tables' $(LOGS)/power_groups_bad.log; } || \
			{ echo "power_groups_bad: the script failed on something else"; exit 1; }; \
		echo "power_groups refused the bad tables, as it must"; fi

.PHONY: power_units power_units_bad

# Power of the three sign-off cases by unit and group, with the clock gates and the registers that
# no gate covers. The typical workload is a third power run on the main run's mode:
#   signoff run signoff/recon.toml -D build=$(BUILD) -D workload=test=workload --only power --out $(SIGNOFF_WORKLOAD_OUT)
# Like power_groups, it reads runs that must exist already.
SIGNOFF_WORKLOAD_OUT ?= build/signoff/$(DESIGN)_workload
POWER_UNITS_RST ?= $(BUILD)/power_units.rst
power_units:
	$(PYTHON_EXE) flow/power_units.py --netlist $(BUILD)/6_final.v $(foreach lib,$(VIEW_LIBS_TYP),--liberty $(lib)) \
		--out $(POWER_UNITS_RST) $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_BIST_OUT)/power/instances.tsv \
		$(SIGNOFF_WORKLOAD_OUT)/power/instances.tsv

# a cell of no known kind, a table line and an activity line that can't be read, a total that
# the report doesn't have, and a run without its files; no table may be written
power_units_bad:
	@mkdir -p $(LOGS) $(BUILD)/check_bad
	@rm -f $(BUILD)/check_bad/power_units.rst
	@if $(PYTHON_EXE) flow/power_units.py --netlist tests/cases/power_units/recon.v \
		--liberty $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_typ_1p20V_25C.lib) --out $(BUILD)/check_bad/power_units.rst \
		$(foreach run,run sum missing,tests/cases/power_units/$(run)/power/instances.tsv) \
		> $(LOGS)/power_units_bad.log 2>&1; then \
		echo "power_units passed runs that it could not read"; false; \
	else cat $(LOGS)/power_units_bad.log; \
		{ grep -q 'instance spare3 is in no unit' $(LOGS)/power_units_bad.log && \
			grep -q 'run/power/instances.tsv:11: instance .* is not in the netlist' $(LOGS)/power_units_bad.log && \
			grep -q 'run/activity/activity.tcl:11: line not read' $(LOGS)/power_units_bad.log && \
			grep -q 'sum/report.json: the instances sum to 0.6710 mW of power' $(LOGS)/power_units_bad.log && \
			grep -q 'missing/activity/activity.tcl: No such file' $(LOGS)/power_units_bad.log && \
			grep -q 'FAIL 7 problems in 3 runs' $(LOGS)/power_units_bad.log && \
			[ ! -e $(BUILD)/check_bad/power_units.rst ]; } || \
			{ echo "power_units_bad: the script failed on something else, or wrote its tables"; exit 1; }; \
		echo "power_units refused the bad runs, as it must"; fi

.PHONY: views

# Hand-off views: GDS, abstract, netlist, constraints of each mode, and timing models and
# parasitics of each corner, every corner in a session of its own
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift capture
VIEW_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode)_$(corner).lib))

$(VIEWS_DIR)/$(DESIGN)_func_%.lib: $(BUILD)/6_final.odb flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LOGS); rm -f $@
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/views_$*.log; false; }
	$(LAYOUT_LOG_CHECK) $(LOGS)/views_$*.log || { rm -f $@; false; }

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).lib) $(BUILD)/6_final.gds \
	check_views_sdc check_views_sdc_bad
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	@missing=0; for file in $(VIEW_FILES); do \
		[ -s $(VIEWS_DIR)/$$file ] || { echo "views: $$file is missing"; missing=1; }; done; \
	grep -h '^views' $(foreach corner,$(VIEW_CORNERS),$(LOGS)/views_$(corner).log); \
	exit $$missing

.PHONY: check_views_sdc check_views_sdc_bad

# Each mode's hand-off SDC in a plain timing session with the typical views, with neither the
# sign-off helper nor SDC_MODE, and an SDC that leans on both, which the check must refuse
VIEW_LIBS_TYP = $(call view,lib,sg13g2_stdcell,sg13g2_stdcell_typ_1p20V_25C.lib) \
	$(foreach macro,$(MACROS),$(call view,lib,sg13g2_sram,$(macro)_typ_1p20V_25C.lib))
# $(call views_sdc,SDC,LOG)
views_sdc = env -u SDC_MODE VIEW_SDC=$(1) VIEW_LIBS="$(VIEW_LIBS_TYP)" VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	VIEW_TOP=$(DESIGN) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_typ.spef sta -no_init -exit -threads $(THREADS) \
	flow/check_views_sdc.tcl > $(2) 2>&1

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

check_views_sdc: $(VIEWS_DIR)/$(DESIGN)_func_typ.lib $(VIEWS_DIR)/$(DESIGN).v
	@mkdir -p $(LOGS); status=0; \
	for mode in $(VIEW_MODES); do \
		$(call views_sdc,$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc,$(LOGS)/check_views_sdc_$$mode.log) || status=1; \
		grep -h '^check_views_sdc' $(LOGS)/check_views_sdc_$$mode.log || { echo "check_views_sdc: $$mode did not run"; status=1; }; \
	done; exit $$status
check_views_sdc_bad: $(VIEWS_DIR)/$(DESIGN)_func_typ.lib $(VIEWS_DIR)/$(DESIGN).v
	@mkdir -p $(LOGS)
	@if $(call views_sdc,tests/cases/views_sdc/recon_func.sdc,$(LOGS)/check_views_sdc_bad.log); then \
		echo "check_views_sdc passed an SDC that needs the flow"; false; \
	else grep -h '^check_views_sdc FAIL' $(LOGS)/check_views_sdc_bad.log; \
		{ grep -q '^check_views_sdc FAIL standalone' $(LOGS)/check_views_sdc_bad.log && \
			grep -q '^check_views_sdc FAIL read_sdc' $(LOGS)/check_views_sdc_bad.log; } || \
			{ echo "check_views_sdc_bad: the check failed on something else"; exit 1; }; \
		echo "check_views_sdc refused the SDC that needs the flow, as it must"; fi

.PHONY: liberty_ports liberty_ports_bad

# Worst port figures of the twelve timing models for the integration notes. The models must
# exist already, since a prerequisite on them would rerun the layout session.
liberty_ports:
	$(PYTHON_EXE) flow/liberty_ports.py --design $(DESIGN) $(VIEWS_DIR) > $(VIEWS_DIR)/ports.rst.tmp || \
		{ rm -f $(VIEWS_DIR)/ports.rst.tmp; false; }
	mv $(VIEWS_DIR)/ports.rst.tmp $(VIEWS_DIR)/ports.rst
	@cat $(VIEWS_DIR)/ports.rst

# a values table short of a row, an arc without its clock, and a model cut off inside a table
LIBERTY_BAD = tests/cases/liberty/$(DESIGN)_func_slow.lib tests/cases/liberty/$(DESIGN)_func_typ.lib
liberty_ports_bad:
	@mkdir -p $(LOGS)
	@if $(PYTHON_EXE) flow/liberty_ports.py --design $(DESIGN) $(LIBERTY_BAD) \
		> $(LOGS)/liberty_ports_bad.rst 2> $(LOGS)/liberty_ports_bad.log; then \
		echo "liberty_ports passed broken models"; false; \
	else cat $(LOGS)/liberty_ports_bad.log; \
		{ grep -q 'hold_rising arc of s0_valid has 1 row of 2' $(LOGS)/liberty_ports_bad.log && \
			grep -q 'rising_edge arc of hresp has no related_pin' $(LOGS)/liberty_ports_bad.log && \
			grep -q '_func_typ.lib:[0-9]*: file ends inside values' $(LOGS)/liberty_ports_bad.log && \
			grep -q 'FAIL 3 problems in 2 Liberty files' $(LOGS)/liberty_ports_bad.log && \
			[ ! -s $(LOGS)/liberty_ports_bad.rst ]; } || \
			{ echo "liberty_ports_bad: the script failed on something else, or wrote a table"; exit 1; }; \
		echo "liberty_ports refused the broken models, as it must"; fi

.PHONY: check_gating check_gating_bad check_gating_solver_bad check_gating_unread

# Clock-gate activity in the peak, BIST and workload runs of the testbench, with a monitor as a
# second root module, against the loads that need each gate's clock (the clock-gating check's description).
# $(call gating_check,NAME,PATCH) runs on a copy of GATING_RTL, PATCH applied, in GATING_DIR/NAME.
GATING_DIR ?= build/gating
GATING_RTL ?= rtl
GATING_RUNS := peak bist workload
GATING_LIBRARY = $(filter tb/cells/%,$(BENCH_FILES)) $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v)

define gating_check
rm -rf $(GATING_DIR)/$(1) && mkdir -p $(GATING_DIR)/$(1)/rtl && cp $(GATING_RTL)/*.v $(GATING_DIR)/$(1)/rtl/ && \
$(if $(2),patch -s -p1 -d $(GATING_DIR)/$(1) < $(2) &&) \
$(PYTHON_EXE) flow/check_gating.py prepare --rtl $(GATING_DIR)/$(1)/rtl --library $(GATING_LIBRARY) \
	--out $(GATING_DIR)/$(1) --monitor $(GATING_DIR)/$(1)/gating_monitor.sv --manifest $(GATING_DIR)/$(1)/manifest.json && \
printf '%s\n' $(call sim_define,FUNCTIONAL) $(call sim_incdir,tb) $(filter-out rtl/%,$(BENCH_FILES)) \
	$(GATING_DIR)/$(1)/rtl/*.v $(GATING_DIR)/$(1)/gating_monitor.sv > $(GATING_DIR)/$(1)/bench.f && \
{ for run in $(GATING_RUNS); do \
	$(call sim_run_tops,$(GATING_DIR)/$(1)/bench.f,$(BENCH_TOP) gating_monitor,$(GATING_DIR)/$(1)/cache,+test=$$run +period_ns=$(BENCH_PERIOD_NS)) \
		> $(GATING_DIR)/$(1)/$$run.log 2>&1; \
done; true; } && \
$(PYTHON_EXE) flow/check_gating.py report --manifest $(GATING_DIR)/$(1)/manifest.json \
	$(foreach run,$(GATING_RUNS),--run $(run)=$(GATING_DIR)/$(1)/$(run).log) --table $(GATING_DIR)/$(1)/table.txt \
	--rule $(if $(3),$(3),both)
endef

check_gating:
	@mkdir -p $(GATING_DIR)
	@$(call gating_check,check,,gates) > $(GATING_DIR)/check.log 2>&1; status=$$?; \
	grep -h '^FAIL gate\|^FAIL unread\|^check_gating' $(GATING_DIR)/check.log; \
	echo "check_gating: table in $(GATING_DIR)/check/table.txt"; exit $$status

# The stage units against the BIST window, on the runs of check_gating: only the registers of
# GATING_BIST_LIST may be clocked inside it. Each listed group's power comes from the BIST run's table.
.PHONY: check_gating_bist
GATING_BIST_LIST ?= flow/bist_clocked.txt
GATING_BIST_POWER ?= $(SIGNOFF_BIST_OUT)/power/instances.tsv
GATING_BIST_NETLIST ?= $(BUILD)/6_final.v
check_gating_bist:
	@test -s $(GATING_DIR)/check/manifest.json || { echo "check_gating_bist: check_gating has not run"; false; }
	@$(PYTHON_EXE) flow/check_gating.py report --manifest $(GATING_DIR)/check/manifest.json \
		$(foreach run,$(GATING_RUNS),--run $(run)=$(GATING_DIR)/check/$(run).log) --rule stage_units \
		--bist-list $(GATING_BIST_LIST) --power $(GATING_BIST_POWER) --netlist $(GATING_BIST_NETLIST) \
		$(foreach lib,$(VIEW_LIBS_TYP),--liberty $(lib)) --table $(GATING_DIR)/check/bist_table.txt \
		> $(GATING_DIR)/check_bist.log 2>&1; status=$$?; \
	sed -n '/^stage unit  *listed group/,/^u_lane.*window [0-9]/p' $(GATING_DIR)/check_bist.log | sed '$$d'; \
	grep -h '^u_lane.*window\|^  FAIL\|^FAIL unread\|^check_gating' $(GATING_DIR)/check_bist.log; \
	echo "check_gating_bist: table in $(GATING_DIR)/check/bist_table.txt"; exit $$status

# the input stages' port register back on the free clock: both lanes' input stages, and no other
# unit, must fail the BIST rule
GATING_PORT_PATCH := tests/cases/gating/port_register_free.patch
.PHONY: check_gating_bist_bad
check_gating_bist_bad:
	@mkdir -p $(GATING_DIR)
	@$(call gating_check,port_register_free,$(GATING_PORT_PATCH),gates) > $(GATING_DIR)/port_register_free.log 2>&1; \
	if $(PYTHON_EXE) flow/check_gating.py report --manifest $(GATING_DIR)/port_register_free/manifest.json \
		$(foreach run,$(GATING_RUNS),--run $(run)=$(GATING_DIR)/port_register_free/$(run).log) --rule stage_units \
		--bist-list $(GATING_BIST_LIST) --power $(GATING_BIST_POWER) --netlist $(GATING_BIST_NETLIST) \
		$(foreach lib,$(VIEW_LIBS_TYP),--liberty $(lib)) > $(GATING_DIR)/port_register_free_bist.log 2>&1; then \
		echo "check_gating_bist passed an input stage whose port register keeps the free clock"; false; \
	elif grep -q '^u_lane0\.u_input, bist window 0 .*: FAIL' $(GATING_DIR)/port_register_free_bist.log && \
		grep -q '^u_lane1\.u_input, bist window 0 .*: FAIL' $(GATING_DIR)/port_register_free_bist.log && \
		! grep '^u_lane.*window.*: FAIL' $(GATING_DIR)/port_register_free_bist.log | grep -qv '^u_lane[01]\.u_input,' && \
		! grep -q '^FAIL unread' $(GATING_DIR)/port_register_free_bist.log; then \
		grep -h '^u_lane[01]\.u_input, bist window 0' $(GATING_DIR)/port_register_free_bist.log; \
		echo "check_gating_bist refused the port register on the free clock, as it must"; \
	else tail -20 $(GATING_DIR)/port_register_free_bist.log; echo "check_gating_bist_bad: the check failed on something else"; false; fi

# the transparency tables' macro gates held open, the kind of change that surviving mutants 11 and 19 make
GATING_MACRO_PATCH := tests/cases/gating/macro_gate_open.patch
check_gating_bad:
	@mkdir -p $(GATING_DIR)
	@if $(call gating_check,macro_gate_open,$(GATING_MACRO_PATCH),gates) > $(GATING_DIR)/macro_gate_open.log 2>&1; then \
		echo "check_gating passed a macro gate held open"; false; \
	elif grep -q '^FAIL gate u_lane0\.u_tables\.u_xpt\.u_clock_gate in ' $(GATING_DIR)/macro_gate_open.log && \
		grep -q '^FAIL gate u_lane1\.u_tables\.u_xpt\.u_clock_gate in ' $(GATING_DIR)/macro_gate_open.log && \
		! grep -q '^FAIL unread\|^check_gating FAIL' $(GATING_DIR)/macro_gate_open.log; then \
		grep -h '^FAIL gate u_lane[01]\.u_tables\.u_xpt\.u_clock_gate' $(GATING_DIR)/macro_gate_open.log; \
		echo "check_gating refused the macro gate held open, as it must"; \
	else tail -20 $(GATING_DIR)/macro_gate_open.log; echo "check_gating_bad: the check failed on something else"; false; fi

# the stage gate of the third update multiplier opened on every busy step, its step term dropped;
# the gate of both lanes, and no other, must fail
GATING_SOLVER_PATCH := tests/cases/gating/solver_stage_open.patch
GATING_SOLVER_GATE := u_solver\.updates\[2\]\.u_update\.u_stage_gate
check_gating_solver_bad:
	@mkdir -p $(GATING_DIR)
	@if $(call gating_check,solver_stage_open,$(GATING_SOLVER_PATCH),gates) > $(GATING_DIR)/solver_stage_open.log 2>&1; then \
		echo "check_gating passed a solver stage gate opened on every busy step"; false; \
	elif grep -q '^FAIL gate u_lane0\.$(GATING_SOLVER_GATE) in ' $(GATING_DIR)/solver_stage_open.log && \
		grep -q '^FAIL gate u_lane1\.$(GATING_SOLVER_GATE) in ' $(GATING_DIR)/solver_stage_open.log && \
		! grep '^FAIL gate' $(GATING_DIR)/solver_stage_open.log | grep -qv '^FAIL gate u_lane[01]\.$(GATING_SOLVER_GATE) in ' && \
		! grep -q '^FAIL unread\|^check_gating FAIL' $(GATING_DIR)/solver_stage_open.log; then \
		grep -h '^FAIL gate' $(GATING_DIR)/solver_stage_open.log; \
		echo "check_gating refused the solver stage gate opened on every busy step, as it must"; \
	else tail -20 $(GATING_DIR)/solver_stage_open.log; echo "check_gating_solver_bad: the check failed on something else"; false; fi

# the report on runs that it can't read: one log cut off before the counts and one missing
check_gating_unread:
	@test -s $(GATING_DIR)/check/manifest.json || { echo "check_gating_unread: check_gating has not run"; false; }
	@sed '/^BENCH PASS/,$$d' $(GATING_DIR)/check/peak.log > $(GATING_DIR)/check/peak_cut.log
	@if $(PYTHON_EXE) flow/check_gating.py report --manifest $(GATING_DIR)/check/manifest.json \
		--run peak=$(GATING_DIR)/check/peak_cut.log --run bist=$(GATING_DIR)/check/bist_missing.log \
		--run workload=$(GATING_DIR)/check/workload.log --rule gates > $(GATING_DIR)/check_unread.log 2>&1; then \
		echo "check_gating passed runs that it could not read"; false; \
	else grep -h '^FAIL unread' $(GATING_DIR)/check_unread.log; \
		{ grep -q 'peak_cut.log: no activity counts' $(GATING_DIR)/check_unread.log && \
			grep -q 'peak_cut.log: the testbench run did not pass' $(GATING_DIR)/check_unread.log && \
			grep -q 'bist_missing.log: No such file' $(GATING_DIR)/check_unread.log && \
			echo "check_gating refused the runs that it could not read, as it must"; } || \
			{ echo "check_gating_unread: the check failed on something else"; false; }; fi

.PHONY: bank_use bank_use_bad bank_use_bench

# Loads, value changes and used loads of the stage units' register banks in the testbench's peak, BIST
# and workload runs, over each sign-off power run's window, with the banks' power in those runs. A first
# run finds the testbench figures that bound the window, a second counts, and a third inverts every
# unused load and must still pass, as a check of the use conditions. BANK_USE_COMMIT=COMMIT takes the
# RTL of that commit from git, for a release whose RTL main has left; each unit's bank list is the one
# whose clock gates that RTL has. BANK_USE_BESIDE=NAME=RECORD puts an earlier record's figures beside,
# with BANK_USE_NAME naming this run. BANK_USE_STAND_IN=1 takes power runs of other RTL, and shows no
# power for a bank that their netlist lacks.
BANK_USE_DIR ?= $(BUILD)/bank_use
BANK_USE_COMMIT ?=
BANK_USE_RTL = $(if $(BANK_USE_COMMIT),$(BANK_USE_DIR)/rtl_$(BANK_USE_COMMIT)/rtl,rtl)
BANK_USE_BESIDE ?=
BANK_USE_NAME ?=
BANK_USE_STAND_IN ?=
BANK_USE_NETLIST ?= $(BUILD)/6_final.v
BANK_USE_POWER ?= peak=$(SIGNOFF_OUT)/power/instances.tsv bist=$(SIGNOFF_BIST_OUT)/power/instances.tsv \
	workload=$(SIGNOFF_WORKLOAD_OUT)/power/instances.tsv
BANK_USE_RECORD ?= $(BANK_USE_DIR)/bank_use.rst
BANK_USE_SOURCE ?= the layout in $(BUILD)
BANK_USE_RUNS := peak bist workload
BANK_USE_LOGS = $(BANK_USE_DIR)/runs

bank_use bank_use_bad: SIM_THREADS = 3

# $(call bank_use_sim,RUN,PLUSARGS,LOG)
bank_use_sim = $(call sim_run_tops,$(BANK_USE_DIR)/bench.f,$(BENCH_TOP) bank_monitor,$(BANK_USE_DIR)/cache,+test=$(1) \
	+period_ns=$(BENCH_PERIOD_NS) $(2)) > $(3) 2>&1

# $(call bank_use_run,RUN,TABLE): figures, counts and the run with unused loads inverted. A run that
# fails leaves its log for the report to refuse.
define bank_use_run
$(call bank_use_sim,$(1),+bank_from_ns=0 +bank_to_ns=0,$(BANK_USE_LOGS)/$(1)_figures.log); \
window=$$($(PYTHON_EXE) flow/bank_use.py window $(2) $(BANK_USE_LOGS)/$(1)_figures.log) || { echo "$$window"; window=; }; \
$(call bank_use_sim,$(1),$$window,$(BANK_USE_LOGS)/$(1).log); \
$(call bank_use_sim,$(1),+bank_from_ns=0 +bank_to_ns=0 +bank_use_corrupt,$(BANK_USE_LOGS)/$(1)_corrupt.log);
endef
bank_use_pair = $(call bank_use_run,$(firstword $(subst =, ,$(1))),$(lastword $(subst =, ,$(1))))

# $(call bank_use_report,RUN LOGS,CORRUPTION LOGS,POWER TABLES,RECORD,EARLIER RECORD)
bank_use_report = $(PYTHON_EXE) flow/bank_use.py report --rtl $(BANK_USE_RTL) --netlist $(BANK_USE_NETLIST) \
	$(foreach lib,$(VIEW_LIBS_TYP),--liberty $(lib)) $(addprefix --run ,$(1)) $(addprefix --corrupt ,$(2)) \
	$(addprefix --power ,$(3)) --source "$(BANK_USE_SOURCE)" --out $(4) $(if $(BANK_USE_STAND_IN),--power-stand-in) \
	$(if $(5),--beside $(5) --name $(or $(BANK_USE_NAME),this))

bank_use_bench:
	@rm -rf $(BANK_USE_LOGS) && mkdir -p $(BANK_USE_LOGS)
	$(if $(BANK_USE_COMMIT),rm -rf $(BANK_USE_RTL) && mkdir -p $(dir $(BANK_USE_RTL)) && \
		git archive $(BANK_USE_COMMIT) rtl | tar -x -C $(dir $(BANK_USE_RTL)))
	$(PYTHON_EXE) flow/bank_use.py monitor --rtl $(BANK_USE_RTL) --out $(BANK_USE_DIR)/bank_monitor.sv
	printf '%s\n' $(call sim_define,FUNCTIONAL) $(call sim_incdir,tb) $(filter-out rtl/%,$(BENCH_FILES)) \
		$(BANK_USE_RTL)/*.v $(BANK_USE_DIR)/bank_monitor.sv > $(BANK_USE_DIR)/bench.f

bank_use: bank_use_bench
	@$(foreach pair,$(BANK_USE_POWER),$(call bank_use_pair,$(pair))) true
	@$(call bank_use_report,$(foreach run,$(BANK_USE_RUNS),$(run)=$(BANK_USE_LOGS)/$(run).log),$(foreach \
		run,$(BANK_USE_RUNS),$(run)=$(BANK_USE_LOGS)/$(run)_corrupt.log),$(BANK_USE_POWER),$(BANK_USE_RECORD),$(BANK_USE_BESIDE))

# A counting run cut off inside its counts, a BIST power run without its table, a peak run with the
# use condition of lane 0's a_1 bank dropped, so that a_1 of every record is inverted, and an earlier
# record with a solver row shifted by one character; then an RTL whose input stage has a clock gate
# that no bank list knows
BANK_USE_BAD = $(BANK_USE_DIR)/bad
BANK_USE_BAD_BESIDE = $(if $(BANK_USE_BESIDE),$(lastword $(subst =, ,$(BANK_USE_BESIDE))),runs/13_bank_use.rst)
bank_use_bad:
	@test -s $(BANK_USE_LOGS)/peak.log || { echo "bank_use_bad: bank_use has not run"; false; }
	@rm -rf $(BANK_USE_BAD) && mkdir -p $(BANK_USE_BAD)
	@awk '/^BANKUSE bank 60 /{ printf "%s", substr($$0, 1, 40); exit } { print }' $(BANK_USE_LOGS)/peak.log \
		> $(BANK_USE_BAD)/peak_cut.log
	@awk '!done && /^u_lane0\.u_solver  /{ $$0 = "X" $$0; done = 1 } { print }' $(BANK_USE_BAD_BESIDE) \
		> $(BANK_USE_BAD)/beside.rst
	@$(call bank_use_sim,peak,+bank_from_ns=0 +bank_to_ns=0 +bank_use_drop=$$($(PYTHON_EXE) flow/bank_use.py \
		index --rtl $(BANK_USE_RTL) u_lane0.u_solver 'issue_partial[1]' 'issue_banks[1].value'),$(BANK_USE_BAD)/peak_dropped.log) || true
	@if $(call bank_use_report,peak=$(BANK_USE_BAD)/peak_cut.log bist=$(BANK_USE_LOGS)/bist.log \
		workload=$(BANK_USE_LOGS)/workload.log,peak=$(BANK_USE_BAD)/peak_dropped.log \
		bist=$(BANK_USE_LOGS)/bist_corrupt.log workload=$(BANK_USE_LOGS)/workload_corrupt.log,$(filter-out \
		bist=%,$(BANK_USE_POWER)) bist=$(BANK_USE_BAD)/missing/power/instances.tsv,$(BANK_USE_BAD)/bank_use.rst,earlier=$(BANK_USE_BAD)/beside.rst) \
		> $(BANK_USE_BAD)/report.log 2>&1; then \
		echo "bank_use passed runs that it could not read"; false; \
	else cat $(BANK_USE_BAD)/report.log; \
		{ grep -q 'peak_cut.log:[0-9]*: line not read: BANKUSE bank 60 ' $(BANK_USE_BAD)/report.log && \
			grep -q 'peak_cut.log: no end line' $(BANK_USE_BAD)/report.log && \
			grep -q 'missing/power/instances.tsv: No such file' $(BANK_USE_BAD)/report.log && \
			grep -q 'peak_dropped.log: the testbench run did not pass' $(BANK_USE_BAD)/report.log && \
			grep -q 'beside.rst:[0-9]*: row not read: Xu_lane0.u_solver ' $(BANK_USE_BAD)/report.log && \
			grep -q 'FAIL [0-9]* problems; no table written' $(BANK_USE_BAD)/report.log && \
			[ ! -e $(BANK_USE_BAD)/bank_use.rst ]; } || \
			{ echo "bank_use_bad: the report failed on something else, or wrote its record"; exit 1; }; \
		echo "bank_use refused the cut-off run, the missing power table, the dropped condition and the shifted row, as it must"; fi
	@cp -r $(BANK_USE_RTL) $(BANK_USE_BAD)/rtl && sed -i 's/\bu_discard_gate\b/u_spare_gate/' $(BANK_USE_BAD)/rtl/input_stage.v
	@if $(PYTHON_EXE) flow/bank_use.py monitor --rtl $(BANK_USE_BAD)/rtl --out $(BANK_USE_BAD)/bank_monitor.sv \
		> $(BANK_USE_BAD)/monitor.log 2>&1; then \
		echo "bank_use wrote a monitor for an RTL that no bank list fits"; false; \
	else cat $(BANK_USE_BAD)/monitor.log; \
		{ grep -q 'FAIL u_input: no bank list has the clock gates of' $(BANK_USE_BAD)/monitor.log && \
			[ ! -e $(BANK_USE_BAD)/bank_monitor.sv ]; } || \
			{ echo "bank_use_bad: the monitor failed on something else, or was written"; exit 1; }; \
		echo "bank_use refused the RTL with an unknown clock gate, as it must"; fi

clean:
	rm -rf $(BUILD)

# checks of the stuck-at patterns on the final netlist
include dft/dft.mk

FORCE:
include flow/power.mk
