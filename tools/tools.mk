# Commands of the installed tools, kept here so that the flow can move to other tools

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTHESIS = SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(BUILD) \
	TECH_LEF=$(TECH_LEF) STD_LIB=$(STD_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" THREADS=$(THREADS) \
	gatesyn tools/synth.tcl

# layout: OpenROAD scripts, one a stage
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# laypnr's own steps behind neutral names, sourced by flow/setup.tcl
export LAYOUT_HOOKS := tools/route_hooks.tcl

# stops a stage whose log shows a constraint that matched nothing or a dropped command
LAYOUT_LOG_CHECK = tools/check_log.sh

# equivalence of a layout netlist with the RTL
EQUIVALENCE = DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" STD_LIB=$(STD_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
	THREADS=$(THREADS) tools/equivalence.sh

# back-end stages: clock tree to final layout, on more threads and pinned to CPUS when given
LAYOUT_BACKEND = $(if $(CPUS),taskset -c $(CPUS)) laypnr -exit -no_splash -threads $(BACKEND_THREADS)

# simulation models without delays of the cells with a Liberty function, for netlist simulation
# $(call cell_models,LIBERTY,OUT)
cell_models = gatesyn models --lib $(1) -o $(2)
