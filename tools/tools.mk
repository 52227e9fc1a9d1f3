# synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
synth_run = SYN_TOP=$(1) SYN_OUT=$(2) SYN_THREADS=$(THREADS) SYN_EFFORT=$(SYNTH_EFFORT) \
  SYN_LIBS="$(3)" SYN_LEF="$(4)" SYN_RTL="$(5)" SYN_SDC=$(6) SYN_BLACKBOX="$(7)" \
  SYN_INCLUDE="$(RTL)/common" SYN_DONT_USE="$(DONT_USE)" \
  $(SYNTH) tools/synth.tcl

# place and route; a stage script reads its inputs from FLOW_* variables
PNR := laypnr
pnr_run = FLOW_HOOKS=tools/hooks $(PNR) -exit -no_init $(1)

# equivalence
EQUIV := eqcheck
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) -I $(RTL)/common --remove-port scan_out -o $(3) $(4)
equiv_job = sh tools/equiv_job.sh
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1

# simulation
SIM := poppy
# four-state netlist simulation with the kit's cell models, without their timing: top, files
netlist_sim_cmd = $(SIM) sim -nospecify --top
netlist_sim = $(netlist_sim_cmd) $(1) $(2)
# RTL simulation of a bench with the kit's cell and SRAM models: top, files and plusargs, and
# optionally the number of threads, which pins both the build and the run
rtl_sim_cmd = $(SIM) sim -DFUNCTIONAL -nospecify --top
rtl_sim = $(rtl_sim_cmd) $(1) $(2)$(if $(3), --threads $(3) --build-threads $(3))
