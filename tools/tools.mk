# synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
synth_run = SYN_TOP=$(1) SYN_OUT=$(2) SYN_THREADS=$(THREADS) SYN_EFFORT=$(SYNTH_EFFORT) \
  SYN_LIBS="$(3)" SYN_LEF="$(4)" SYN_RTL="$(5)" SYN_SDC=$(6) SYN_BLACKBOX="$(7)" \
  SYN_INCLUDE="rtl/common" SYN_DONT_USE="$(DONT_USE)" \
  $(SYNTH) tools/synth.tcl

# place and route; a stage script reads its inputs from FLOW_* variables
PNR := laypnr
pnr_run = $(PNR) -exit -no_init $(1)

# pictures and reading the layout in the open tools
VIEWER := openroad
viewer_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit $(1)

# equivalence
EQUIV := eqcheck
equiv_reference = $(SYNTH) ref --top $(1) --lib $(2) --remove-port scan_out -o $(3) $(4)
equiv_run = cd $(1) && $(EQUIV) --config $(2)

# simulation
SIM := poppy

# messages of the place-and-route tool that a check must fail on
PNR_FAIL_PATTERNS := ^\[ERROR|^Error:
