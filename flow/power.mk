# Power of the transition test's launch and capture edges against the busiest cycle of the
# functional peak run, both estimated with the final layout's own energies, and the power tool on a
# few dumped cycles of each kind as the calibration

.PHONY: launch_power launch_power_bad launch_power_unread launch_power_energies launch_power_functional \
	launch_power_calibrate launch_power_drops

LAUNCH_DIR ?= $(BUILD)/launch_power
LAUNCH_NETLIST ?= $(BUILD)/6_final.v
LAUNCH_DEF ?= $(BUILD)/6_final.def
LAUNCH_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
LAUNCH_CELLS ?= $(SCAN_DIR)/cells.v
# the generator's activity of every transition pattern, and its pattern file for the test-side calibration
LAUNCH_ACTIVITY ?= $(BUILD)/atpg/$(DESIGN).activity
LAUNCH_PATTERNS ?= $(BUILD)/atpg/$(DESIGN).patterns
# edges above the busiest functional cycle whose own drop is run, worst first, about 5 minutes each
LAUNCH_DROP_COUNT ?= 3
# power tool sessions run side by side, one thread each
LAUNCH_JOBS ?= 2
LAUNCH_CALIBRATE ?= 6

LAUNCH_PY = $(PYTHON_EXE) flow/launch_power.py
LAUNCH_LEFS = $(TECH_LEF) $(call view,lef,sg13g2_stdcell,sg13g2_stdcell.lef) $(MACRO_LEFS)
LAUNCH_LIBS = $(VIEW_LIBS_TYP)
LAUNCH_MACRO_LIBS = $(filter-out %sg13g2_stdcell_typ_1p20V_25C.lib,$(VIEW_LIBS_TYP))
LAUNCH_SIM_FILES = $(LAUNCH_CELLS) $(filter-out $(SCAN_DIR)/cells.v,$(NETLIST_SIM_FILES))
launch_openroad = env POWER_LIBS="$(LAUNCH_LIBS)" POWER_DB=$(LAUNCH_DIR)/final.odb POWER_SPEF=$(LAUNCH_SPEF) \
	POWER_PERIOD=$(BENCH_PERIOD_NS) $(1) openroad -no_splash -no_init -threads 1 -exit flow/launch_power.tcl

$(LAUNCH_DIR)/design.json $(LAUNCH_DIR)/functional_monitor.sv $(LAUNCH_DIR)/pattern_monitor.sv &: $(LAUNCH_NETLIST) flow/launch_power.py
	@mkdir -p $(LAUNCH_DIR)
	$(LAUNCH_PY) prepare --netlist $(LAUNCH_NETLIST) $(foreach lib,$(LAUNCH_LIBS),--liberty $(lib)) --out $(LAUNCH_DIR)

# The layout's database is read once from the DEF.
$(LAUNCH_DIR)/final.odb: $(LAUNCH_DEF) flow/launch_power.tcl
	@mkdir -p $(LAUNCH_DIR)
	env POWER_LIBS="$(LAUNCH_LIBS)" POWER_LEFS="$(LAUNCH_LEFS)" POWER_DEF=$(LAUNCH_DEF) POWER_DB=$@ \
		openroad -no_splash -no_init -threads 1 -exit flow/launch_power.tcl > $(LAUNCH_DIR)/final_odb.log 2>&1 || \
		{ tail -20 $(LAUNCH_DIR)/final_odb.log; false; }

# energy sessions: every gate open, every gate closed, every gate open with every flop toggling
$(LAUNCH_DIR)/energies.json: $(LAUNCH_DIR)/design.json $(LAUNCH_DIR)/final.odb $(LAUNCH_SPEF) flow/launch_power.tcl
	printf '%s\n' open closed data | xargs -P $(LAUNCH_JOBS) -I{} sh -c \
		'$(call launch_openroad,POWER_ACTIVITY=$(LAUNCH_DIR)/{}.activity POWER_TABLE=$(LAUNCH_DIR)/{}.tsv) > $(LAUNCH_DIR)/{}.log 2>&1 && \
		grep -q "^ACTIVITY PINS NOT FOUND 0$$" $(LAUNCH_DIR)/{}.log && grep -q "^POWER TABLE WRITTEN" $(LAUNCH_DIR)/{}.log' || \
		{ tail -5 $(LAUNCH_DIR)/open.log $(LAUNCH_DIR)/closed.log $(LAUNCH_DIR)/data.log; false; }
	$(LAUNCH_PY) energies --design $(LAUNCH_DIR)/design.json --open $(LAUNCH_DIR)/open.tsv --closed $(LAUNCH_DIR)/closed.tsv \
		--data $(LAUNCH_DIR)/data.tsv $(foreach lib,$(LAUNCH_MACRO_LIBS),--liberty $(lib)) --out $@
launch_power_energies: $(LAUNCH_DIR)/energies.json

# the testbench's peak run on the final netlist, with the monitor as the root around the testbench
LAUNCH_FUNCTIONAL = $(LAUNCH_DIR)/functional
$(LAUNCH_FUNCTIONAL)/files.f: $(LAUNCH_DIR)/functional_monitor.sv $(LAUNCH_NETLIST)
	@mkdir -p $(@D)
	printf '%s\n' $(call sim_define,FUNCTIONAL) $(call sim_incdir,tb) tb/recon_tb.sv $(LAUNCH_NETLIST) $(LAUNCH_SIM_FILES) \
		$(LAUNCH_DIR)/functional_monitor.sv > $@
$(LAUNCH_FUNCTIONAL)/run.log: $(LAUNCH_FUNCTIONAL)/files.f $(LAUNCH_CELLS)
	$(call sim_netlist,$<,power_top,$(LAUNCH_FUNCTIONAL)/cache) +test=peak +period_ns=$(BENCH_PERIOD_NS) > $@.new 2>&1 || \
		{ tail -20 $@.new; false; }
	mv $@.new $@
$(LAUNCH_DIR)/functional.json: $(LAUNCH_FUNCTIONAL)/run.log $(LAUNCH_DIR)/energies.json
	$(LAUNCH_PY) functional --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json --log $< \
		--calibrate $(LAUNCH_CALIBRATE) --out $@ --table $(LAUNCH_DIR)/functional_cycles.txt
launch_power_functional: $(LAUNCH_DIR)/functional.json

# $(call launch_windows,VCDS,TEST_MODE): the power tool on each dumped cycle, a table beside each VCD
define launch_windows
ls $(1) | xargs -P $(LAUNCH_JOBS) -n 1 sh -c 'stem=$${1%.vcd}; \
	$(call launch_openroad,POWER_VCD=$$1 POWER_SCOPE=power_top/bench/dut POWER_TABLE=$$stem.tsv POWER_TEST_MODE=$(2) \
		POWER_PERIOD=$$(cat $$stem.period)) > $$stem.log 2>&1 && \
	grep -q "^unannotated *0$$" $$stem.log && grep -q "^POWER TABLE WRITTEN" $$stem.log && rm $$1' _ || \
	{ echo "launch_power: a power tool run on a dumped cycle failed or left pins without activity"; false; }
endef

# The functional side's chosen cycles are dumped in a second run, each cut into a VCD of its own and
# read by the power tool.
$(LAUNCH_FUNCTIONAL)/windows/done: $(LAUNCH_DIR)/functional.json $(LAUNCH_DIR)/final.odb flow/launch_power.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call sim_netlist,$(LAUNCH_FUNCTIONAL)/files.f,power_top,$(LAUNCH_FUNCTIONAL)/cache) +test=peak +period_ns=$(BENCH_PERIOD_NS) \
		+power_vcd=$(LAUNCH_FUNCTIONAL)/dump.vcd +power_cycles=$$(cat $(LAUNCH_DIR)/functional.cycles) \
		> $(LAUNCH_FUNCTIONAL)/dump.log 2>&1 || { tail -20 $(LAUNCH_FUNCTIONAL)/dump.log; false; }
	$(LAUNCH_PY) windows --log $(LAUNCH_FUNCTIONAL)/dump.log --vcd $(LAUNCH_FUNCTIONAL)/dump.vcd \
		--cycles $$(cat $(LAUNCH_DIR)/functional.cycles) --folder $(@D)
	rm $(LAUNCH_FUNCTIONAL)/dump.vcd
	$(call launch_windows,$(@D)/*.vcd,0)
	touch $@

# The test side runs the pattern bench on each of the worst patterns of the activity file alone, with
# every cycle that starts with scan_en low dumped. LAUNCH_WORST names other patterns of the pattern file.
LAUNCH_TEST = $(LAUNCH_DIR)/test
LAUNCH_WORST ?=
LAUNCH_WORST_COUNT ?= 3
$(LAUNCH_TEST)/done: $(LAUNCH_DIR)/energies.json $(LAUNCH_DIR)/pattern_monitor.sv $(LAUNCH_PATTERNS) $(LAUNCH_CELLS) \
		$(LAUNCH_DIR)/final.odb $(if $(LAUNCH_WORST),,$(LAUNCH_ACTIVITY))
	rm -rf $(LAUNCH_TEST)/p* $@ && mkdir -p $(LAUNCH_TEST)
	printf '%s\n' $(call sim_define,FUNCTIONAL) tests/pattern_tb.sv $(LAUNCH_NETLIST) $(LAUNCH_SIM_FILES) \
		$(LAUNCH_DIR)/pattern_monitor.sv > $(LAUNCH_TEST)/files.f
	worst="$(or $(LAUNCH_WORST),$$($(LAUNCH_PY) worst --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--activity $(LAUNCH_ACTIVITY) --count $(LAUNCH_WORST_COUNT)))" && [ -n "$$worst" ] || exit 1; \
	for pattern in $$worst; do \
		run=$(LAUNCH_TEST)/p$$pattern; mkdir -p $$run/windows; \
		$(PYTHON_EXE) dft/pattern_bench.py write $(LAUNCH_PATTERNS) $(LAUNCH_NETLIST) $$run/data --only $$pattern || exit 1; \
		$(call sim_netlist,$(LAUNCH_TEST)/files.f,power_top,$(LAUNCH_TEST)/cache) $$(cat $$run/data/plusargs) \
			+power_vcd=$$run/dump.vcd +power_test > $$run/dump.log 2>&1; \
		grep -q '^PATTERNS PASS' $$run/dump.log || { tail -5 $$run/dump.log; exit 1; }; \
		$(LAUNCH_PY) windows --log $$run/dump.log --vcd $$run/dump.vcd --folder $$run/windows && rm $$run/dump.vcd || exit 1; \
	done
	$(call launch_windows,$(LAUNCH_TEST)/p*/windows/*.vcd,1)
	touch $@

$(LAUNCH_DIR)/calibration.json: $(LAUNCH_FUNCTIONAL)/windows/done $(LAUNCH_TEST)/done
	$(LAUNCH_PY) calibrate --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--run functional=$(LAUNCH_FUNCTIONAL) $(foreach run,$(wildcard $(LAUNCH_TEST)/p*),--run test=$(run)) --out $@ \
		$(if $(wildcard $(LAUNCH_ACTIVITY)),--activity $(LAUNCH_ACTIVITY)) \
		> $(LAUNCH_DIR)/calibration.txt 2>&1; status=$$?; cat $(LAUNCH_DIR)/calibration.txt; exit $$status
launch_power_calibrate: $(LAUNCH_DIR)/calibration.json

# The worst LAUNCH_DROP_COUNT edges above the busiest functional cycle get the static drop of their own
# instance powers, raised by the test cycles' calibration, and judged by our drop script at 1.0 times
# that power. The envelope of all edges above it bounds the drop of the rest.
LAUNCH_DROP_DIR = $(LAUNCH_DIR)/drops
launch_power_drops: $(LAUNCH_DIR)/calibration.json $(LAUNCH_DIR)/final.odb
	rm -rf $(LAUNCH_DROP_DIR) && mkdir -p $(LAUNCH_DROP_DIR)
	$(LAUNCH_PY) powers --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--functional $(LAUNCH_DIR)/functional.json --calibration $(LAUNCH_DIR)/calibration.json --activity $(LAUNCH_ACTIVITY) \
		--count $(LAUNCH_DROP_COUNT) --folder $(LAUNCH_DROP_DIR)
	cut -d' ' -f1,2 $(LAUNCH_DROP_DIR)/edges.txt | tr ' ' _ | sed 's/^envelope_all$$/envelope/' | \
	xargs -r -P $(LAUNCH_JOBS) -n 1 sh -c 'out=$(LAUNCH_DROP_DIR)/$$1; mkdir -p $$out; \
		env DROP_DB=$(LAUNCH_DIR)/final.odb DROP_SUPPLY=1.2 DROP_POWERS=$$out.powers DROP_OUT=$$out \
			openroad -no_splash -no_init -threads 1 -exit flow/launch_drop.tcl > $$out/drop.log 2>&1 && \
		grep -q "^DROP WRITTEN" $$out/drop.log || { tail -5 $$out/drop.log; exit 1; }; \
		$(PYTHON_EXE) flow/check_grid.py --def $(LAUNCH_DEF) --lef $(TECH_LEF) --run $$out --scale 1.0 > $$out/check_grid.log 2>&1; \
		grep -h "drop:" $$out/check_grid.log' _

LAUNCH_TABLE ?= $(LAUNCH_DIR)/table.rst
launch_power: $(LAUNCH_DIR)/calibration.json launch_power_drops
	$(LAUNCH_PY) check --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--functional $(LAUNCH_DIR)/functional.json --calibration $(LAUNCH_DIR)/calibration.json --activity $(LAUNCH_ACTIVITY) \
		$(foreach log,$(wildcard $(LAUNCH_DROP_DIR)/*/check_grid.log),--drop $(subst _,:,$(notdir $(patsubst %/,%,$(dir $(log)))))=$(log)) \
		--table $(LAUNCH_TABLE)

# one edge opening every gate and all twelve macros, and no drop run for it: the check must refuse it
launch_power_bad: $(LAUNCH_DIR)/functional.json
	@$(LAUNCH_PY) synthetic --design $(LAUNCH_DIR)/design.json --case all_banks --patterns 3 --out $(LAUNCH_DIR)/all_banks.activity
	@if $(LAUNCH_PY) check --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--functional $(LAUNCH_DIR)/functional.json --activity $(LAUNCH_DIR)/all_banks.activity > $(LAUNCH_DIR)/bad.log 2>&1; then \
		echo "launch_power passed an edge that opens every bank and macro"; false; \
	else grep -h 'FAIL' $(LAUNCH_DIR)/bad.log; \
		{ grep -q '^launch_power FAIL pattern 1 launch: .* times the busiest functional cycle .* and no drop listed$$' $(LAUNCH_DIR)/bad.log && \
			[ "$$(grep -c FAIL $(LAUNCH_DIR)/bad.log)" = 1 ]; } || \
			{ echo "launch_power_bad: the check failed on something else"; exit 1; }; \
		echo "launch_power refused the edge that opens every bank and macro, as it must"; fi

# an activity file with a line that can't be read, a name that is no gate, a wrong free count, a
# pattern without its capture edge and no end line
launch_power_unread: $(LAUNCH_DIR)/functional.json
	@$(LAUNCH_PY) synthetic --design $(LAUNCH_DIR)/design.json --case unread --out $(LAUNCH_DIR)/unread.activity
	@if $(LAUNCH_PY) check --design $(LAUNCH_DIR)/design.json --energies $(LAUNCH_DIR)/energies.json \
		--functional $(LAUNCH_DIR)/functional.json --activity $(LAUNCH_DIR)/unread.activity > $(LAUNCH_DIR)/unread.log 2>&1; then \
		echo "launch_power passed an activity file that it could not read"; false; \
	else grep -h 'FAIL' $(LAUNCH_DIR)/unread.log; \
		{ grep -q 'unread.activity:5: line not read' $(LAUNCH_DIR)/unread.log && \
			grep -q 'unread.activity:6: no_such_gate is no clock gate or macro of the netlist' $(LAUNCH_DIR)/unread.log && \
			grep -q 'flops on no clock gate, the netlist has' $(LAUNCH_DIR)/unread.log && \
			grep -q 'pattern 2 has no capture edge' $(LAUNCH_DIR)/unread.log && \
			grep -q 'the file ends without its end line' $(LAUNCH_DIR)/unread.log; } || \
			{ echo "launch_power_unread: the check failed on something else"; exit 1; }; \
		echo "launch_power refused the activity file that it could not read, as it must"; fi

$(LAUNCH_FUNCTIONAL)/run.log $(LAUNCH_FUNCTIONAL)/windows/done $(LAUNCH_TEST)/done: SIM_THREADS = 2
