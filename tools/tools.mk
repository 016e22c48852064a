# tool commands for the rest of the flow; versions and steps are in tools/README.rst

# threads per run, pinned so that runs repeat on a shared machine
THREADS := 4

# synthesis: $(SYNTH) -top MODULE -sdc FILE -out DIR [-blackbox MODULE] SOURCES
SYNTH := gatesyn tools/synth.tcl -threads $(THREADS)

# place and route, OpenROAD's command line and Tcl: $(PNR) SCRIPT; flow/load.tcl sources PNR_STEPS, the flow's steps
# that use the tool's own commands
PNR_STEPS := tools/pnr_steps.tcl
PNR := PNR_STEPS=$(PNR_STEPS) laypnr -threads $(THREADS) -no_init -no_splash -exit

# four-state simulation: $(SIM) -f FILES --top TOP
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)

# gate-level simulation with the kit's cell models, zero delay and no timing checks: $(SIM_GATE) -f FILES --top TOP
SIM_GATE := $(SIM) --timescale 1ns/1ps -nospecify

# equivalence: $(EQUIV) --config JOB, with threads: $(EQUIV_THREADS) in the job file
EQUIV := eqcheck
EQUIV_THREADS := $(THREADS)
