# ==========================================================================
# tools.mk
# Command lines of gatesyn, laypnr, poppy and eqcheck
# ==========================================================================

# --------------------------------------------------------------------------
# Programs
# --------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr -no_init -threads $(THREADS) -exit
SIM   := poppy
EQUIV := eqcheck

# Versions go into the stage stamps, so that a new tool redoes its stages.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# gatesyn's constraint reader can't follow the link to the sign-off
# command, so it is given the folder of the clock arrival helper.
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_FILES := tools/tools.mk tools/synth.tcl $(SYNTH_LIBS)

# $(1) top, $(2) work folder, $(3) SDC, $(4) RTL files, $(5) include
# folders, $(6) black boxes
define synth_level
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis: $(SYNTH) not found"; exit 1; }
	@test -f "$(SIGNOFF_HOME)/sdc.tcl" || { echo "synthesis: no sign-off command on PATH"; exit 1; }
	@mkdir -p $(2)
	@echo "synthesis $(1) in $(2)"
	@SIGNOFF_HOME=$(SIGNOFF_HOME) $(SYNTH) tools/synth.tcl top $(1) out $(2) sdc $(3) \
	  files "$(4)" include "$(5)" blackbox "$(6)" threads $(THREADS) \
	  > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }
	@! grep -E "SDC-002|ERROR" $(2)/synth.log || { echo "synthesis: a constraint was not applied"; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(2)/synth.log | sed 's/^Note: //' | tee -a $(2)/synth.summary
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIV_FILES := tools/tools.mk tools/equiv.tcl $(SYNTH_LIBS)

# The reference is the RTL as gatesyn reads it, without the outputs that
# only the netlist drives.
# $(1) top, $(2) reference file, $(3) RTL files, $(4) include folders,
# $(5) outputs to leave out
define equiv_reference
	@mkdir -p $(dir $(2))
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -I ,$(4)) \
	  $(addprefix --remove-port ,$(5)) --threads $(THREADS) -o $(2) $(3) \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# The job runs in its own real folder with its inputs copied below it.
# Only exit 0 passes.
# $(1) job folder, $(2) top, $(3) reference, $(4) netlist, $(5) hints
# folder or nothing, $(6) outputs to take off the netlist
define equiv_run
	@test -n "$(EQUIV_VERSION)" || { echo "equivalence: $(EQUIV) not found"; exit 1; }
	@mkdir -p $(1)
	@tclsh tools/equiv.tcl "$$(cd $(1) && pwd -P)" top $(2) \
	  reference $(3) netlist $(4) hints "$(5)" strip "$(6)" libs "$(SYNTH_LIBS)" \
	  clocks clk constants "scan_en 0 test_mode 0" threads $(THREADS) budget 1800
	@echo "equivalence $(2): $(4)"
	@cd $(1) && start=$$(date +%s) && status=0 && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > time.txt && \
	  grep -h "Verdict" run.log | sed 's/.*Verdict/Verdict/' | cut -c1-160; cat time.txt; \
	  test $$status -eq 0
endef

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# One run of the testbench, in four states, from a seed of 1. The sources
# and plusargs follow the command.
# $(1) top, $(2) include folders, $(3) library files, $(4) cache folder
sim_command = $(SIM) sim --timescale 1ns/1ps --top $(1) $(addprefix -I,$(2)) \
  $(addprefix -v ,$(3)) --cache $(4) --threads $(THREADS) --seed 1
