# Tool commands of the flow

# Threads for every tool, fixed so that runs repeat exactly; a level may
# give its own targets another fixed count
THREADS := 8
export THREADS

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
export SYNTH_EFFORT

# Layout: OpenROAD's command line and Tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Simulation and equivalence
SIMULATION := poppy sim
FOUR_STATE_SIMULATION := tools/checks_four_state.sh
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/eqcheck_job.sh

# Run synthesis: $(call synthesize,LEVEL,TOP,OUT_DIR,SDC,SOURCES,LOG)
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# Run one layout stage script with its log: $(call lay_out,SCRIPT,LOG)
lay_out = $(LAYOUT) -log $(2) $(1) > /dev/null

# Write the reference of a level's RTL for the equivalence check:
# $(call write_reference,TOP,LIBERTY,OUT,SOURCES,REMOVED_PORTS,LOG)
write_reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(2)) -o $(3) --findings $(3).findings \
	$(addprefix --remove-port ,$(5)) $(4) > $(6) 2>&1

# Prove a netlist against the reference:
# $(call prove,JOB_DIR,TOP,REFERENCE,NETLIST,HINTS,LIBERTY,REMOVED_PORTS,HELD_INPUTS)
prove = $(EQUIVALENCE_JOB) $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' '$(8)'

# The layout tool's own reports, sourced by the report stage
REPORT_HOOK := tools/report_hook.tcl

# Check that the four tools of the flow are installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		if command -v $$tool > /dev/null; then echo "tools: $$tool $$($$tool --version 2>&1 | head -n 1)"; \
		else echo "tools: $$tool is missing"; exit 1; fi; \
	done
