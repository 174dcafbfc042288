# Tool commands of the gtc_deframer flow

TOOL_THREADS := 8

# Synthesis: gatesyn, reading the sign-off SDC procedures from their folder
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts under flow/
LAYOUT = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Global routing overflow: laypnr accepts edges over the adjusted capacity that still have free tracks and
# reports them as GRT-9010; the flow stops on any
GLOBAL_ROUTE_OVERFLOW = grep -h 'GRT-9010'

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist against it
PROVE_EQUAL = tclsh tools/eqcheck.tcl

# Four-state simulation: Poppy
SIM4 = poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2
SIM4_RANDOM_START = --two-state=random:7 --two-state-module gtc_deframer

# Gate-level four-state runs with the kit's functional cell models and timing off: $(call SIM4_GATES,TOP,FILES)
SIM4_GATES = $(SIM4) -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= --seed 1 --top $(1) $(2)

# RTL four-state runs from an all-unknown start: $(call SIM4_RTL,TOP,FILES)
SIM4_RTL = $(SIM4) --seed 1 --top $(1) $(2)

# Cells by unit: gatesyn with the plan's units kept as modules
UNIT_CELLS = gatesyn tools/unit_cells.tcl
