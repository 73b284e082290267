# Gate-level checks of the test patterns, in the simulator on the final netlist

.PHONY: check_patterns check_patterns_bad check_fault_sample check_patterns_shift check_patterns_unread \
	check_patterns_empty

# The generator's files are read, never made here: pattern_bench.py and plant_faults.py fail on a
# missing one, and a check never starts the generator or the layout behind it.
PATTERN_FILE ?= $(BUILD)/atpg/$(DESIGN).patterns
FAULT_FILE ?= $(BUILD)/atpg/$(DESIGN).faults
MODEL_FILE ?= $(BUILD)/atpg/$(DESIGN).model
PATTERNS_DIR = $(BUILD)/check_patterns
PLANT_DIR = $(PATTERNS_DIR)/planted
FAULT_SAMPLE_SIZE := 50
FAULT_SAMPLE_SEED := 14
FAULT_SAMPLE_JOBS := 8
# patterns 0 to 4, which every pattern sample of pattern_bench.py applies
SAMPLE_FIRST := 5

# Each run is bounded, so that a bench that hangs fails instead of stalling the checks.
PATTERN_TIMEOUT := 3600
# ranges of the pattern set simulated side by side, one thread each
PATTERN_JOBS := 8

# The bench takes the cell models from the Liberty functions and the clock gate from tb/cells,
# as check_scan does.
PATTERN_SIM_FILES = tests/pattern_tb.sv $(NETLIST_SIM_FILES)

# The fault sample takes the macros as black boxes with unknown outputs, as the generator does, so
# that a value which the generator cannot know (a macro's word) decides no fault.
# A flop whose clock a planted fault stops may power up at 0 or at 1 (+power_up_zero, +power_up_one):
# the generator counts such a fault detected only if it shows from either value.
FAULT_SIM_FILES = tests/pattern_tb.sv $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.v tests/macro_black_box.v

# $(call pattern_bench,NETLIST,DIR,FILES): a script that runs the bench on a netlist with the plusargs
# that it is given. A first run without data builds the simulator's cache, so that the runs of
# the fault sample can start side by side.
define pattern_bench
@mkdir -p $(2) $(LOGS)
printf '%s\n' $(call sim_define,FUNCTIONAL) $(3) $(1) > $(2)/files.f
printf '#!/bin/sh\n# written by dft/dft.mk\nexec %s "$$@"\n' \
	'$(call sim_netlist,$(2)/files.f,pattern_tb,$(2)/cache)' > $(2)/run.new
chmod +x $(2)/run.new
$(2)/run.new > $(2)/build.log 2>&1; grep -q '^PATTERNS FAIL no +data' $(2)/build.log || { tail -20 $(2)/build.log; false; }
mv $(2)/run.new $(2)/run
endef

$(PATTERNS_DIR)/final/run: $(BUILD)/6_final.v $(PATTERN_SIM_FILES)
	$(call pattern_bench,$<,$(@D),$(PATTERN_SIM_FILES))

$(PLANT_DIR)/run: $(PLANT_DIR)/$(DESIGN).v $(FAULT_SIM_FILES)
	$(call pattern_bench,$<,$(@D),$(FAULT_SIM_FILES))

# $(call run_patterns,BENCH,PATTERNS,DIR,LOG,OPTIONS): every pattern, in ranges of the pattern set run
# side by side, as one shell command that fails unless the sum over the ranges is PATTERNS PASS
define run_patterns
mkdir -p $(3) $(LOGS); \
$(PYTHON_EXE) dft/pattern_bench.py run $(2) $(BUILD)/6_final.v $(1) $(3) --jobs $(PATTERN_JOBS) \
	--timeout $(PATTERN_TIMEOUT) $(5) > $(LOGS)/$(4).log 2>&1; \
grep -h -e '^pattern_bench' -e '^PATTERNS' $(LOGS)/$(4).log; \
grep -q '^PATTERNS PASS' $(LOGS)/$(4).log
endef

# every pattern, shifted through the chains
check_patterns: $(PATTERNS_DIR)/final/run
	@$(call run_patterns,$<,$(PATTERN_FILE),$(PATTERNS_DIR)/all,check_patterns)

# the chain test and reset patterns, whose response the chains alone decide, on the final netlist
check_patterns_shift: $(PATTERNS_DIR)/final/run
	@mkdir -p $(PATTERNS_DIR)
	$(PYTHON_EXE) tests/cases/patterns/synthetic.py $(BUILD)/6_final.v $(PATTERNS_DIR)/synthetic.patterns
	@$(call run_patterns,$<,$(PATTERNS_DIR)/synthetic.patterns,$(PATTERNS_DIR)/synthetic,check_patterns_shift)

# A sample of the collapsed faults, planted in one copy of the netlist and turned on one at a time
# by +fault=N. The sample always holds a fault that the first patterns detect, for check_patterns_bad.
# The copy is written on every run and replaces the old one only when it differs, so the bench is
# rebuilt only for a new sample.
$(PLANT_DIR)/$(DESIGN).v: $(BUILD)/6_final.v dft/plant_faults.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) dft/plant_faults.py $< $(MODEL_FILE) $(FAULT_FILE) $@.new $(PLANT_DIR)/sample.txt \
		--count $(FAULT_SAMPLE_SIZE) --seed $(FAULT_SAMPLE_SEED) --early $(SAMPLE_FIRST)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

check_fault_sample: $(PLANT_DIR)/run
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) dft/pattern_bench.py faults $(PATTERN_FILE) $(BUILD)/6_final.v $(PLANT_DIR)/sample.txt $< \
		$(PATTERNS_DIR)/faults --jobs $(FAULT_SAMPLE_JOBS) > $(LOGS)/check_fault_sample.log 2>&1; \
	status=$$?; cat $(LOGS)/check_fault_sample.log; \
	[ $$status = 0 ] && grep -q '^FAULT SAMPLE PASS' $(LOGS)/check_fault_sample.log

# The pattern check on the planted copy with the first sampled fault that the first patterns detect,
# and on the final netlist with one expected bit of the chain test inverted
check_patterns_bad: $(PLANT_DIR)/run $(PATTERNS_DIR)/final/run
	@fault=$$(awk '$$3 == "detected" && $$5 == 0 && $$4 >= 0 && $$4 < $(SAMPLE_FIRST) { print $$1; exit }' \
		$(PLANT_DIR)/sample.txt); \
	if [ -z "$$fault" ]; then echo "check_patterns_bad: no planted fault that the first patterns detect"; exit 1; fi; \
	awk -v select=$$fault '$$1 == select { print "check_patterns_bad: fault", $$2, $$7, "sa" $$6, "detected by pattern", $$4 }' \
		$(PLANT_DIR)/sample.txt; \
	if ( $(call run_patterns,$<,$(PATTERN_FILE),$(PATTERNS_DIR)/bad,check_patterns_bad,--plusarg +fault=$$fault) ) \
		> /dev/null 2>&1; then \
		echo "check_patterns passed a netlist with a detected fault"; false; \
	else grep -h '^PATTERNS MISMATCH' $(LOGS)/check_patterns_bad.log | head -5; \
		grep -h '^PATTERNS FAIL' $(LOGS)/check_patterns_bad.log; \
		grep -q '^PATTERNS FAIL [0-9]* of [0-9]* compared bits differ' $(LOGS)/check_patterns_bad.log || \
			{ echo "check_patterns_bad: the check failed on something else"; false; }; \
		echo "check_patterns refused the planted fault, as it must"; fi
	$(PYTHON_EXE) tests/cases/patterns/synthetic.py $(BUILD)/6_final.v $(PATTERNS_DIR)/chain_flipped.patterns \
		--patterns 2 --flip 3:700
	@if ( $(call run_patterns,$(word 2,$^),$(PATTERNS_DIR)/chain_flipped.patterns,$(PATTERNS_DIR)/chain_flipped,check_patterns_chain_bad) ) \
		> /dev/null 2>&1; then \
		echo "check_patterns passed a chain test whose unload differs"; false; \
	else grep -h -e '^PATTERNS RANGE' -e '^PATTERNS FAIL' $(LOGS)/check_patterns_chain_bad.log; \
		grep -q '^PATTERNS MISMATCH pattern 0 chain 3 cycle 700: ' $(LOGS)/check_patterns_chain_bad.log && \
		grep -q '^PATTERNS FAIL 1 of [0-9]* compared bits differ' $(LOGS)/check_patterns_chain_bad.log || \
			{ echo "check_patterns_bad: the chain test failed on something else"; false; }; \
		echo "check_patterns refused the chain test with an inverted bit, as it must"; fi

# a missing pattern file, one with a bad load line and a record of no known kind, one of an unknown
# version, one with a pattern of an unknown kind, one with the chain test late, one with a transition
# pattern after a stuck-at one, a fault sample with a class of no known kind and a transition fault
# listing with an unknown class and a short line
check_patterns_unread:
	@mkdir -p $(PATTERNS_DIR) $(LOGS)
	@if $(PYTHON_EXE) dft/pattern_bench.py write $(PATTERNS_DIR)/missing.patterns $(BUILD)/6_final.v \
		$(PATTERNS_DIR)/missing > $(LOGS)/check_patterns_unread.log 2>&1; then \
		echo "pattern_bench passed a missing pattern file"; false; fi
	@for name in unread version kind chain_late transition_late; do \
		if $(PYTHON_EXE) dft/pattern_bench.py write tests/cases/patterns/$$name.patterns $(BUILD)/6_final.v \
			$(PATTERNS_DIR)/$$name >> $(LOGS)/check_patterns_unread.log 2>&1; then \
			echo "pattern_bench passed tests/cases/patterns/$$name.patterns"; exit 1; fi; \
	done
	@if $(PYTHON_EXE) dft/pattern_bench.py faults tests/cases/patterns/kind.patterns $(BUILD)/6_final.v \
		tests/cases/patterns/unknown_class.sample true $(PATTERNS_DIR)/unknown_class \
		>> $(LOGS)/check_patterns_unread.log 2>&1; then \
		echo "pattern_bench passed a fault sample with an unknown class"; false; fi
	@if $(PYTHON_EXE) dft/plant_delays.py $(BUILD)/6_final.v $(PATTERNS_DIR)/unread_sites.v $(PATTERNS_DIR)/unread_sites.txt \
		--sites tests/cases/patterns/unread.sites --patterns tests/cases/patterns/held_inputs.patterns --choose output \
		>> $(LOGS)/check_patterns_unread.log 2>&1; then \
		echo "plant_delays passed a transition fault listing with lines it could not read"; false; fi
	@cat $(LOGS)/check_patterns_unread.log
	@grep -q '^PATTERNS FAIL no pattern file' $(LOGS)/check_patterns_unread.log && \
	grep -q '^PATTERNS FAIL .*unread.patterns: 2 lines or records not read, first: line 23' $(LOGS)/check_patterns_unread.log && \
	grep -q '^PATTERNS FAIL .*version.patterns: pattern file version 9 not known' $(LOGS)/check_patterns_unread.log && \
	grep -q '^PATTERNS FAIL .*kind.patterns: [0-9]* lines or records not read, first: line 35: pattern kind scan not known in version 2' \
		$(LOGS)/check_patterns_unread.log && \
	grep -q '^PATTERNS FAIL .*chain_late.patterns: [0-9]* lines or records not read, first: line 16: the chain test is pattern 0' \
		$(LOGS)/check_patterns_unread.log && \
	grep -q '^PATTERNS FAIL .*transition_late.patterns: 1 lines or records not read, first: line 55: the transition patterns come ahead of the stuck-at patterns' \
		$(LOGS)/check_patterns_unread.log && \
	grep -q '^FAULT SAMPLE FAIL .*unknown_class.sample:3 class held not known' $(LOGS)/check_patterns_unread.log && \
	grep -q '^plant_delays FAIL .*unread.sites: 2 lines not read, first: line 3: 1 stf _2939_/A held 1' \
		$(LOGS)/check_patterns_unread.log || \
		{ echo "check_patterns_unread: pattern_bench or plant_delays failed on something else"; false; }
	@echo "pattern_bench and plant_delays refused each file that they could not take, as they must"

# bench data that end early or hold a pattern of a kind the bench does not apply, a pattern file that
# leaves every bit unknown, and ranges whose simulator gives no verdict
check_patterns_empty: $(PATTERNS_DIR)/final/run
	@mkdir -p $(PATTERNS_DIR)
	$(PYTHON_EXE) tests/cases/patterns/synthetic.py $(BUILD)/6_final.v $(PATTERNS_DIR)/unknown.patterns \
		--patterns 2 --unknown
	@if ( $(call run_patterns,$<,$(PATTERNS_DIR)/unknown.patterns,$(PATTERNS_DIR)/unknown,check_patterns_unknown) ) \
		> /dev/null 2>&1; then echo "the bench passed a run that compared no bits"; false; fi
	@if ( $(PYTHON_EXE) dft/pattern_bench.py write $(PATTERNS_DIR)/unknown.patterns $(BUILD)/6_final.v \
		$(PATTERNS_DIR)/short > $(LOGS)/check_patterns_short.log 2>&1 && \
		sed -i '4000,$$d' $(PATTERNS_DIR)/short/shifts.hex && \
		$< $$(cat $(PATTERNS_DIR)/short/plusargs) >> $(LOGS)/check_patterns_short.log 2>&1; \
		grep -q '^PATTERNS PASS' $(LOGS)/check_patterns_short.log ); then \
		echo "the bench passed data that end early"; false; fi
	@if ( $(PYTHON_EXE) dft/pattern_bench.py write $(PATTERNS_DIR)/unknown.patterns $(BUILD)/6_final.v \
		$(PATTERNS_DIR)/kind > $(LOGS)/check_patterns_kind.log 2>&1 && \
		sed -i 's/^1 reset /1 scan /' $(PATTERNS_DIR)/kind/captures.txt && \
		$< $$(cat $(PATTERNS_DIR)/kind/plusargs) >> $(LOGS)/check_patterns_kind.log 2>&1; \
		grep -q '^PATTERNS PASS' $(LOGS)/check_patterns_kind.log ); then \
		echo "the bench passed data with a pattern of an unknown kind"; false; fi
	@if ( $(call run_patterns,true,$(PATTERNS_DIR)/unknown.patterns,$(PATTERNS_DIR)/silent,check_patterns_silent) ) \
		> /dev/null 2>&1; then echo "pattern_bench passed ranges without a verdict"; false; fi
	@grep -h '^PATTERNS FAIL' $(LOGS)/check_patterns_unknown.log $(LOGS)/check_patterns_short.log \
		$(LOGS)/check_patterns_kind.log $(LOGS)/check_patterns_silent.log
	@grep -q '^PATTERNS FAIL no bits compared' $(LOGS)/check_patterns_unknown.log && \
	grep -q '^PATTERNS FAIL the data in .* end early' $(LOGS)/check_patterns_short.log && \
	grep -q '^PATTERNS FAIL pattern 1 is of kind scan' $(LOGS)/check_patterns_kind.log && \
	grep -q '^PATTERNS FAIL 2 of 2 ranges broken, first: range 0 (pattern 0): no verdict from the bench' \
		$(LOGS)/check_patterns_silent.log || \
		{ echo "check_patterns_empty: the bench failed on something else"; false; }
	@echo "the bench refused the run without compared bits, the data that end early, the unknown kind and the" \
		"ranges without a verdict, as it must"

.PHONY: fault_counts fault_counts_bad

# Stuck-at faults by unit of two releases, with the clock gates that the second adds. Each run of
# FAULT_COUNTS_RUNS is LABEL=PLACED=SYNTH: a placed netlist with its scan chains and the synthesized
# netlist of the same RTL, which must hold the same flip-flops and clock gates in every unit.
FAULT_COUNTS_RUNS ?=
FAULT_COUNTS_RECORD ?= $(BUILD)/fault_counts/fault_counts.rst
FAULT_COUNTS_BAD = $(BUILD)/fault_counts/bad
fault_units = $(PYTHON_EXE) dft/fault_units.py --liberty $(STD_LIB_SLOW) --macro-liberty $(MACRO_LIBS_SLOW) \
	$(addprefix --run ,$(1)) --out $(2)

fault_counts:
	@test $(words $(FAULT_COUNTS_RUNS)) = 2 || { echo "fault_counts: FAULT_COUNTS_RUNS takes two runs"; false; }
	@mkdir -p $(dir $(FAULT_COUNTS_RECORD))
	$(call fault_units,$(FAULT_COUNTS_RUNS),$(FAULT_COUNTS_RECORD))

# the second run with the first run's synthesis, and the first with a placed netlist that is missing
fault_counts_bad:
	@test $(words $(FAULT_COUNTS_RUNS)) = 2 || { echo "fault_counts_bad: FAULT_COUNTS_RUNS takes two runs"; false; }
	@rm -rf $(FAULT_COUNTS_BAD) && mkdir -p $(FAULT_COUNTS_BAD)
	@first='$(word 1,$(FAULT_COUNTS_RUNS))'; second='$(word 2,$(FAULT_COUNTS_RUNS))'; \
	missing="$${first%%=*}=$(FAULT_COUNTS_BAD)/missing.v=$${first##*=}"; swapped="$${second%=*}=$${first##*=}"; \
	if $(call fault_units,$$missing $$swapped,$(FAULT_COUNTS_BAD)/fault_counts.rst) > $(FAULT_COUNTS_BAD)/report.log 2>&1; then \
		echo "fault_counts passed a missing netlist and a synthesis of other RTL"; false; \
	else cat $(FAULT_COUNTS_BAD)/report.log; \
		{ grep -q 'FAIL .*missing.v: No such file' $(FAULT_COUNTS_BAD)/report.log && \
			grep -q 'FAIL .*: [0-9]* clock gates differ between ' $(FAULT_COUNTS_BAD)/report.log && \
			[ ! -e $(FAULT_COUNTS_BAD)/fault_counts.rst ]; } || \
			{ echo "fault_counts_bad: the table failed on something else, or was written"; false; }; \
		echo "fault_counts refused the missing netlist and the synthesis of other RTL, as it must"; fi

.PHONY: pattern_trace

# The tables of the pattern trace record, from generator runs given in PATTERN_TRACE_RUNS as
# LABEL=MODEL=FAULTS=SUMMARY=LOG, the release before first and the release after second. An
# underscore in a label reads as a space.
PATTERN_TRACE_RUNS ?=
PATTERN_TRACE_RECORD ?= runs/15_pattern_trace.rst

pattern_trace:
	@test $(words $(PATTERN_TRACE_RUNS)) -ge 2 || { echo "pattern_trace: PATTERN_TRACE_RUNS takes two runs or more"; false; }
	$(PYTHON_EXE) dft/pattern_trace.py $(foreach run,$(PATTERN_TRACE_RUNS),--run $(subst =, ,$(run))) \
		--record $(PATTERN_TRACE_RECORD)

.PHONY: check_transition_rise_bad check_transition_fall_pin_bad check_transition_held_bad

# Late transitions, planted in one copy of the final netlist behind +delay=N, on a fault that the
# transition fault list counts as detected. Each is planted past the capture period (LATE_NS) and
# inside it (EARLY_NS): selects 1 and 2 are a slow-to-rise on a logic gate's output, 3 and 4 a
# slow-to-fall on one input pin of an AND or NAND cell, both off the clock network. The macros are
# black boxes, as in the fault sample.
TRANSITION_SITES ?= $(BUILD)/atpg/$(DESIGN).tfaults.sites
DELAY_DIR = $(PATTERNS_DIR)/delayed
DELAY_SEED := 14
LATE_NS := 8
EARLY_NS := 7

$(DELAY_DIR)/$(DESIGN).v: $(BUILD)/6_final.v dft/plant_delays.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) dft/plant_delays.py $< $@.new $(DELAY_DIR)/sites.txt --sites $(TRANSITION_SITES) \
		--patterns $(PATTERN_FILE) --choose output --choose and_input --delays $(LATE_NS),$(EARLY_NS) \
		--seed $(DELAY_SEED)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DELAY_DIR)/run: $(DELAY_DIR)/$(DESIGN).v $(FAULT_SIM_FILES)
	$(call pattern_bench,$<,$(@D),$(FAULT_SIM_FILES))

# $(call late_transition,LATE,EARLY,NAME): the fault's first detecting pattern must fail with the delay
# of select LATE and pass with that of select EARLY and with none
define late_transition
@pattern=$$(awk '$$1 == $(1) { print $$6 }' $(DELAY_DIR)/sites.txt); \
awk '$$1 == $(1) { print "$(3): transition fault", $$5, $$2, "on", $$3, "(" $$7 ")", "first detected by pattern", $$6 }' \
	$(DELAY_DIR)/sites.txt; \
case "$$pattern" in ''|*[!0-9]*) echo "$(3): no detecting pattern for select $(1) in $(DELAY_DIR)/sites.txt"; exit 1;; esac; \
for select in $(1) $(2) 0; do \
	$(PYTHON_EXE) dft/pattern_bench.py run $(PATTERN_FILE) $(BUILD)/6_final.v $< $(DELAY_DIR)/$(3)_$$select \
		--jobs 1 --only $$pattern --plusarg +delay=$$select --timeout $(PATTERN_TIMEOUT) \
		> $(LOGS)/$(3)_$$select.log 2>&1; \
	{ grep -h -m 1 '^PATTERNS MISMATCH' $(LOGS)/$(3)_$$select.log; tail -1 $(LOGS)/$(3)_$$select.log; } | \
		sed "s/^/+delay=$$select: /"; \
done; \
grep -q "^PATTERNS MISMATCH pattern $$pattern " $(LOGS)/$(3)_$(1).log && \
grep -q '^PATTERNS FAIL [0-9]* of [0-9]* compared bits differ' $(LOGS)/$(3)_$(1).log || \
	{ echo "$(3): the pattern passed the late transition, or failed on something else"; exit 1; }; \
grep -q '^PATTERNS PASS' $(LOGS)/$(3)_$(2).log && grep -q '^PATTERNS PASS' $(LOGS)/$(3)_0.log || \
	{ echo "$(3): the pattern failed without the late transition or with one inside the capture period"; exit 1; }; \
echo "$(3): the pattern refused the transition $(LATE_NS) ns late and passed it $(EARLY_NS) ns late and on time, as it must"
endef

check_transition_rise_bad: $(DELAY_DIR)/run
	@mkdir -p $(LOGS)
	$(call late_transition,1,2,check_transition_rise_bad)

check_transition_fall_pin_bad: $(DELAY_DIR)/run
	@mkdir -p $(LOGS)
	$(call late_transition,3,4,check_transition_fall_pin_bad)

# a transition pattern that changes an input between its launch and capture edges, and one that
# strobes an output there
check_transition_held_bad:
	@mkdir -p $(PATTERNS_DIR) $(LOGS)
	@rm -f $(LOGS)/check_transition_held_bad.log
	@for name in held_inputs strobed_output; do \
		if $(PYTHON_EXE) dft/pattern_bench.py write tests/cases/patterns/$$name.patterns $(BUILD)/6_final.v \
			$(PATTERNS_DIR)/$$name >> $(LOGS)/check_transition_held_bad.log 2>&1; then \
			echo "pattern_bench passed tests/cases/patterns/$$name.patterns"; exit 1; fi; \
	done
	@cat $(LOGS)/check_transition_held_bad.log
	@grep -q '^PATTERNS FAIL .*held_inputs.patterns: 1 lines or records not read, first: line 38: pattern 1 changes hwrite between the launch and capture edges' \
		$(LOGS)/check_transition_held_bad.log && \
	grep -q '^PATTERNS FAIL .*strobed_output.patterns: 1 lines or records not read, first: line 38: pattern 1 strobes an output' \
		$(LOGS)/check_transition_held_bad.log || \
		{ echo "check_transition_held_bad: pattern_bench failed on something else"; false; }
	@echo "pattern_bench refused the changed input and the strobed output of a transition pattern, as it must"

.PHONY: check_transition_sample check_transition_sample_bad

# A fixed draw of the detected transition faults on logic gates, each planted in one copy at LATE_NS
# and at EARLY_NS. Each fault's first detecting pattern must fail with the first delay and pass with
# the second, and the patterns must pass with no delay turned on.
DELAY_SAMPLE_DIR = $(PATTERNS_DIR)/delay_sample
DELAY_SAMPLE_SIZE := 20
DELAY_SAMPLE_JOBS := 4

$(DELAY_SAMPLE_DIR)/$(DESIGN).v: $(BUILD)/6_final.v dft/plant_delays.py FORCE
	@mkdir -p $(@D)
	$(PYTHON_EXE) dft/plant_delays.py $< $@.new $(DELAY_SAMPLE_DIR)/sites.txt --sites $(TRANSITION_SITES) \
		--patterns $(PATTERN_FILE) --choose logic --count $(DELAY_SAMPLE_SIZE) --delays $(LATE_NS),$(EARLY_NS) \
		--seed $(DELAY_SEED) > $(DELAY_SAMPLE_DIR)/plant.log || { cat $(DELAY_SAMPLE_DIR)/plant.log; false; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DELAY_SAMPLE_DIR)/run: $(DELAY_SAMPLE_DIR)/$(DESIGN).v $(FAULT_SIM_FILES)
	$(call pattern_bench,$<,$(@D),$(FAULT_SIM_FILES))

check_transition_sample: $(DELAY_SAMPLE_DIR)/run
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) dft/pattern_bench.py delays $(PATTERN_FILE) $(BUILD)/6_final.v $(DELAY_SAMPLE_DIR)/sites.txt $< \
		$(DELAY_SAMPLE_DIR)/runs --jobs $(DELAY_SAMPLE_JOBS) > $(LOGS)/check_transition_sample.log 2>&1; \
	status=$$?; cat $(LOGS)/check_transition_sample.log; \
	[ $$status = 0 ] && grep -q '^DELAY SAMPLE PASS' $(LOGS)/check_transition_sample.log

# The first fault of the draw with its 7 ns delay listed as 8 ns, as a fault credited to a pattern
# that does not test it would be: the check must refuse it.
check_transition_sample_bad: $(DELAY_SAMPLE_DIR)/run
	@mkdir -p $(LOGS)
	@awk '$$1 !~ /^#/ && $$4 == $(EARLY_NS) { $$4 = $(LATE_NS); print; exit }' $(DELAY_SAMPLE_DIR)/sites.txt \
		> $(DELAY_SAMPLE_DIR)/relabelled.txt
	@if $(PYTHON_EXE) dft/pattern_bench.py delays $(PATTERN_FILE) $(BUILD)/6_final.v $(DELAY_SAMPLE_DIR)/relabelled.txt \
		$< $(DELAY_SAMPLE_DIR)/relabelled --jobs 2 > $(LOGS)/check_transition_sample_bad.log 2>&1; then \
		cat $(LOGS)/check_transition_sample_bad.log; echo "check_transition_sample passed a delay that no pattern saw"; false; \
	else grep '^DELAY' $(LOGS)/check_transition_sample_bad.log; \
		grep -q '^DELAY [0-9]* fault .* $(LATE_NS) ns (past the capture period), pattern [0-9]*: no difference .*DISAGREES' \
			$(LOGS)/check_transition_sample_bad.log && \
		grep -q '^DELAY SAMPLE FAIL 0 of 1 agree' $(LOGS)/check_transition_sample_bad.log || \
			{ echo "check_transition_sample_bad: the check failed on something else"; false; }; \
		echo "check_transition_sample refused the late transition that its pattern passed, as it must"; fi

.PHONY: stil check_stil check_stil_bad

# The whole pattern set as STIL for the tester, written from the pattern file on every call since
# the generator's files are never made here. It is large (12 MB for run 15) and stays in the build.
STIL_DIR = $(BUILD)/stil
STIL_FILE = $(STIL_DIR)/$(DESIGN).stil
CHAIN_FILE ?= $(BUILD)/atpg/$(DESIGN).chains

stil:
	@mkdir -p $(STIL_DIR)
	$(PYTHON_EXE) dft/write_stil.py $(PATTERN_FILE) $(BUILD)/6_final.v $(STIL_FILE) --chains $(CHAIN_FILE)

# read back: procedures, timing, every pattern's bits and the vector count against the pattern file
check_stil: stil
	$(PYTHON_EXE) dft/check_stil.py $(STIL_FILE) $(PATTERN_FILE)

# The STIL of a small set (chain test, two transition patterns, reset and capture patterns) must pass,
# and fail with launch and capture 7.5 ns apart, with a transition pattern's launch and capture left
# out, and with one expected bit of the chain test inverted.
check_stil_bad:
	@mkdir -p $(STIL_DIR)/bad $(LOGS)
	@$(PYTHON_EXE) tests/cases/patterns/synthetic.py $(BUILD)/6_final.v $(STIL_DIR)/bad/small.patterns \
		--patterns 6 --transition 2 > $(LOGS)/check_stil_bad.log 2>&1
	@$(PYTHON_EXE) dft/write_stil.py $(STIL_DIR)/bad/small.patterns $(BUILD)/6_final.v $(STIL_DIR)/bad/small.stil \
		>> $(LOGS)/check_stil_bad.log 2>&1 && \
	$(PYTHON_EXE) dft/check_stil.py $(STIL_DIR)/bad/small.stil $(STIL_DIR)/bad/small.patterns \
		>> $(LOGS)/check_stil_bad.log 2>&1 || \
		{ cat $(LOGS)/check_stil_bad.log; echo "check_stil_bad: the STIL of the small set did not pass"; false; }
	@sed "s/Period '7.299ns'/Period '7.5ns'/" $(STIL_DIR)/bad/small.stil > $(STIL_DIR)/bad/period.stil
	@sed '0,/Call "launch_capture";/{/Call "launch_capture";/d}' $(STIL_DIR)/bad/small.stil > $(STIL_DIR)/bad/dropped.stil
	@awk '/^ *"scan_out\[3\]"=[LHX]/ && ++seen == 2 { sub(/=L/, "=H") || sub(/=H/, "=L") } { print }' \
		$(STIL_DIR)/bad/small.stil > $(STIL_DIR)/bad/flipped.stil
	@for name in period dropped flipped; do \
		if $(PYTHON_EXE) dft/check_stil.py $(STIL_DIR)/bad/$$name.stil $(STIL_DIR)/bad/small.patterns \
			>> $(LOGS)/check_stil_bad.log 2>&1; then echo "check_stil passed $(STIL_DIR)/bad/$$name.stil"; exit 1; fi; \
	done
	@grep -e '^STIL' $(LOGS)/check_stil_bad.log
	@grep -q "^STIL FAIL .*period.stil: the launch and capture edges are 7.500 ns apart, the pattern file's capture period is 7.299 ns" \
		$(LOGS)/check_stil_bad.log && \
	grep -q '^STIL FAIL .*dropped.stil: pattern 1 is applied as chain, the pattern file has transition' \
		$(LOGS)/check_stil_bad.log && \
	grep -q '^STIL FAIL .*flipped.stil: pattern 0 expects other bits out of chain 3' $(LOGS)/check_stil_bad.log || \
		{ echo "check_stil_bad: check_stil failed on something else"; false; }
	@echo "check_stil refused the launch and capture edges 7.5 ns apart, the missing launch and capture and the" \
		"inverted bit, as it must"
