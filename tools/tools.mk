# Every command line that names the team's synthesis, layout, simulation and equivalence
# tools. The flow's makefiles call these, and nothing outside tools/ names the tools.

# modules that a top needs, as an elaborated netlist with its hierarchy
# $(call tool_hierarchy,TOP,OUTPUT,SOURCES,LIBERTY)
tool_hierarchy = gatesyn elab --top $(1) --keep-hier $(addprefix --lib ,$(4)) -y rtl +libext+.sv -o $(2) $(3)

# synthesis; the script takes its settings from the environment
# $(call tool_synth)
tool_synth = $(PIN) gatesyn $(ROOT)/tools/synth.tcl

# layout session running one script
# $(call tool_layout,SCRIPT)
tool_layout = $(PIN) laypnr -exit -no_splash -no_init -threads $(THREADS) $(1)

# Equivalence of a netlist with its reference. The job runs in the real folder FOLDER
# (the tool refuses a path through a link) with its inputs in FOLDER/in, from a template
# beside this file; the log drops the tool's progress lines when it fails.
# $(call tool_equivalence,FOLDER,TOP,CLOCKS,RESET,LIBERTY,TEMPLATE)
#   TEMPLATE equivalence_job.yaml: the RTL's reference against the synthesized netlist
#   TEMPLATE equivalence_netlist_job.yaml: one netlist against a later one, scan_en held at 0
tool_equivalence = sed -e 's|@TOP@|$(2)|g' -e "s|@CLOCKS@|$(3)|" -e 's|@RESET@|$(4)|' \
  -e "s|@LIBS@|$$(echo $(5) | sed 's/ /, /g')|" $(ROOT)/tools/$(6) > $(1)/job.yaml && \
  cd $(1) && $(PIN) eqcheck --config job.yaml > equivalence.log 2>&1 || \
  { grep -v 'is at work' $(1)/equivalence.log | tail -20; exit 1; }

# Four-state simulation of a netlist with the kit's cell models, timing checks and paths
# off; the simulator drives the models' delayed pins from their inputs.
# $(call tool_gate_sim,TOP,FILES AND PLUSARGS)
tool_gate_sim = $(PIN) poppy sim -nospecify --top $(1) $(2)
