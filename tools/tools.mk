# Commands of the team's four tools, the only place that names them

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LINT         := gatesyn lint --rules chip --empty-blackboxes

# Place and route, one Tcl script per session
PNR          := laypnr -exit

# Simulation and equivalence
SIM          := poppy sim
# Netlists run with the kit's cell models, no timing; threads of a run by $(call SIM_THREADS,N)
SIM_NETLIST  := -nospecify --timescale 1ns/1ps
SIM_THREADS   = --threads $(1) --build-threads $(1)
# Netlists with SDF delays and timing checks: $(call SIM_SDF,min|max,MODULES), where the
# comma-separated MODULES take their delays at their pins; 1 ps steps keep the small delays
SIM_SDF       = --timescale-override 1ns/1ps +neg_tchk -sdf_mtm $(1) -sdf_macro $(2)
EQUIV        := eqcheck

# Every tool that the build calls must be installed; the machine provides them.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad verilator klayout
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
