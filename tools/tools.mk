# threads of every tool run
THREADS ?= 4
export THREADS

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy

# $(call synthesize,top,out folder,sdc,sources[,defines])
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(2) sdc $(3) files "$(4)" define "$(5)"

# $(call synthesize_top,top,out folder,sdc,sources,hardened modules,their Liberty)
synthesize_top = $(SYNTHESIS_TOOL) tools/synth.tcl top $(1) out $(2) sdc $(3) files "$(4)" blackbox "$(5)" libs "$(6)"

# $(call layout,stage script,log), and the same giving only the exit status
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
layout_status = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# $(call equivalence,top,netlist,stages folder,work folder,sources)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)"

# $(call simulate,top module,sources and options): a four-state run that starts
# every register at X, without the cells' specify paths and timing checks
simulate = $(SIMULATION_TOOL) sim --top $(1) --timescale 1ns/1ps -nospecify $(2)

# the router's repair on extracted wires, which the routing, ECO and scan
# hold stages source
export ROUTED_REPAIR := $(abspath tools/routed_repair.tcl)

# the same repair with a share of extra wire capacitance, and without the
# router's crosstalk cures, which the top's routed stages source
export SHARE_REPAIR := $(abspath tools/share_repair.tcl)
