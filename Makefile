# ==========================================================================
# Makefile
# Build entry of the Quinoa-MBE block
# ==========================================================================

SHELL       := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

THREADS ?= 4
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# A clean checkout gets build as a plain folder. Elsewhere it may be a link
# to a cache.
$(shell test -e build || mkdir build)

.PHONY: help
help:
	@echo "synth-lane synth-top synth-trials    synthesis at the slow corner"
	@echo "equiv-lane equiv-lane-place          equivalence with the lane's RTL"
	@echo "bench                                testbench runs in both simulators"
	@echo "check-mutant-proofs                  proofs that surviving mutants change no port"
	@echo "check-release-rule                   proof of the lane's release rule at its ports"
	@echo "check-release-fault                  the rule's proof and assertions on an early-release fault"
	@echo "signoff-function signoff-early       sign-off's bench and constraint checks"
	@echo "handoff check-handoff                hand-off views of both levels and their manifests"
	@echo "check-handoff-sdc                    hand-off netlist, SPEF and SDC against sign-off's slacks"
	@echo "check-staging-reset                  AHB reset in a staging write on the top's netlist with delays"
	@echo "check-staging-fault                  the staging case of ahb_reset on a faulty staging bank"
	@echo "test                                 the continuous integration run"

# ==========================================================================
# Design
# ==========================================================================

# A field of a design file, with list items joined by blanks
json_field = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: d[int(k)] if isinstance(d, list) else d[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(map(str, value)) if isinstance(value, list) else value)' $(1) $(2))

LANE_DESIGN  := designs/quinoa_lane.json
TOP_DESIGN   := designs/quinoa_mbe.json

LANE_RTL     := $(call json_field,$(LANE_DESIGN),files)
LANE_INCLUDE := $(call json_field,$(LANE_DESIGN),inc)
TOP_RTL_ALL  := $(call json_field,$(TOP_DESIGN),files)
TOP_INCLUDE  := $(call json_field,$(TOP_DESIGN),inc)

ifeq ($(LANE_RTL),)
$(error $(LANE_DESIGN) lists no RTL files)
endif
ifeq ($(TOP_RTL_ALL),)
$(error $(TOP_DESIGN) lists no RTL files)
endif

# The top is synthesized around the lane's ports alone.
LANE_TOP_FILE := $(filter %/quinoa_lane.v,$(LANE_RTL))
TOP_RTL       := $(filter-out $(LANE_RTL),$(TOP_RTL_ALL)) $(LANE_TOP_FILE)
HEADERS       := $(sort $(wildcard $(addsuffix /*.vh,$(LANE_INCLUDE) $(TOP_INCLUDE))))

LANE_SDC      := constraints/quinoa_lane.func.sdc
TOP_SDC       := constraints/quinoa_mbe.func.sdc
SDC_HELPER     = constraints/clock_arrival.tcl $(SIGNOFF_HOME)/sdc.tcl

LANE_NETLIST  := build/quinoa_lane/synth.v
TOP_NETLIST   := build/quinoa_mbe/synth.v
LANE_PNR      := build/quinoa_lane/pnr

# ==========================================================================
# Tools and flow
# ==========================================================================

include tools/tools.mk

FLOW_MAKEFILES := $(wildcard flow/*.mk)
ifneq ($(FLOW_MAKEFILES),)
include $(FLOW_MAKEFILES)
endif

# The project's own short checks beside sign-off
include scripts/checks.mk

# The flow's last netlist and placement before routing
LANE_PLACED_NETLIST ?= $(LANE_PNR)/6_dplace.v
LANE_PLACED_DEF     ?= $(LANE_PNR)/6_dplace.def

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage depends on a stamp that holds the md5 of its inputs and settings.
# The stamp is rewritten only when that changes, so a stage is redone for
# new content and never for a new date alone.
# Each make writes its own temporary stamp, since make signoff runs
# several makes at once over the same stamps.
# $(1) input files, $(2) settings
define stamp_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); echo "settings: $(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

# A copy that keeps its date while its content stays the same
define publish
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endef

# A SPEF copy without the extractor's date, which would make every copy
# of an unchanged layout differ
define publish_spef
	@mkdir -p $(@D)
	@sed '1,20s/^\*DATE .*/*DATE ""/' $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv -f $@.new $@; }
endef

.PHONY: FORCE
FORCE:

# Intermediate files stay, so that a stage's inputs keep their dates.
.SECONDARY:

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH_WORK := build/synth

LANE_SYNTH_INPUTS = $(LANE_RTL) $(HEADERS) $(LANE_SDC) $(SDC_HELPER) $(SYNTH_FILES)
TOP_SYNTH_INPUTS  = $(TOP_RTL) $(HEADERS) $(TOP_SDC) $(SDC_HELPER) $(SYNTH_FILES)

$(SYNTH_WORK)/quinoa_lane/inputs.md5: FORCE
	$(call stamp_inputs,$(LANE_SYNTH_INPUTS),$(SYNTH_VERSION) $(THREADS) $(LANE_INCLUDE))

$(SYNTH_WORK)/quinoa_lane/synth.v: $(SYNTH_WORK)/quinoa_lane/inputs.md5
	$(call synth_level,quinoa_lane,$(@D),$(LANE_SDC),$(LANE_RTL),$(LANE_INCLUDE),)

$(SYNTH_WORK)/quinoa_mbe/inputs.md5: FORCE
	$(call stamp_inputs,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION) $(THREADS) $(TOP_INCLUDE))

$(SYNTH_WORK)/quinoa_mbe/synth.v: $(SYNTH_WORK)/quinoa_mbe/inputs.md5
	$(call synth_level,quinoa_mbe,$(@D),$(TOP_SDC),$(TOP_RTL),$(TOP_INCLUDE),quinoa_lane)

$(LANE_NETLIST): $(SYNTH_WORK)/quinoa_lane/synth.v
	$(publish)

$(TOP_NETLIST): $(SYNTH_WORK)/quinoa_mbe/synth.v
	$(publish)

.PHONY: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
	@cat $(SYNTH_WORK)/quinoa_lane/synth.summary

synth-top: $(TOP_NETLIST)
	@cat $(SYNTH_WORK)/quinoa_mbe/synth.summary

# --------------------------------------------------------------------------
# Trial sizes
# --------------------------------------------------------------------------

# Each trial reads a copy of the sizing header with its own FRACTION_BITS,
# found ahead of the one in rtl.
TRIAL_BITS := 5 6 7 8

$(SYNTH_WORK)/trial_%/include/quinoa_defs.vh: rtl/quinoa_defs.vh
	@mkdir -p $(@D)
	@sed 's/^`define QUINOA_FRACTION_BITS .*/`define QUINOA_FRACTION_BITS $*/' $< > $@.new
	@grep -qx '`define QUINOA_FRACTION_BITS $*' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_WORK)/trial_%/quinoa_lane/synth.v: $(SYNTH_WORK)/trial_%/include/quinoa_defs.vh $(SYNTH_WORK)/quinoa_lane/inputs.md5
	$(call synth_level,quinoa_lane,$(@D),$(LANE_SDC),$(LANE_RTL),$(SYNTH_WORK)/trial_$*/include $(LANE_INCLUDE),)

$(SYNTH_WORK)/trial_%/quinoa_mbe/synth.v: $(SYNTH_WORK)/trial_%/include/quinoa_defs.vh $(SYNTH_WORK)/quinoa_mbe/inputs.md5
	$(call synth_level,quinoa_mbe,$(@D),$(TOP_SDC),$(TOP_RTL),$(SYNTH_WORK)/trial_$*/include $(TOP_INCLUDE),quinoa_lane)

TRIAL_NETLISTS := $(foreach bits,$(TRIAL_BITS),$(SYNTH_WORK)/trial_$(bits)/quinoa_lane/synth.v \
                                               $(SYNTH_WORK)/trial_$(bits)/quinoa_mbe/synth.v)

$(SYNTH_WORK)/trials.txt: $(TRIAL_NETLISTS)
	@{ printf "%-14s %-12s %8s %16s %8s %12s\n" FRACTION_BITS level cells "without buffers" buffers "area um2"; \
	  for bits in $(TRIAL_BITS); do for level in quinoa_lane quinoa_mbe; do \
	    awk -v bits=$$bits -v level=$$level -F'  +' \
	      '{value[$$1] = $$2} END {printf "%-14s %-12s %8d %16d %8d %12d\n", bits, level, \
	        value["cells"], value["cells without buffers"], value["buffers"], value["cell area um2"]}' \
	      $(SYNTH_WORK)/trial_$$bits/$$level/synth.summary; \
	  done; done; } > $@

.PHONY: synth-trials
synth-trials: $(SYNTH_WORK)/trials.txt
	@cat $<

# ==========================================================================
# Equivalence
# ==========================================================================

EQUIV_WORK := build/equiv

$(EQUIV_WORK)/quinoa_lane/reference.v: $(SYNTH_WORK)/quinoa_lane/inputs.md5
	$(call equiv_reference,quinoa_lane,$@,$(LANE_RTL),$(LANE_INCLUDE),)

# The stitched chains drive scan_out, which the RTL ties low.
$(EQUIV_WORK)/quinoa_lane/reference_scan.v: $(SYNTH_WORK)/quinoa_lane/inputs.md5
	$(call equiv_reference,quinoa_lane,$@,$(LANE_RTL),$(LANE_INCLUDE),scan_out)

# Synthesized netlist
$(EQUIV_WORK)/lane_synth/inputs.md5: $(LANE_NETLIST) $(EQUIV_WORK)/quinoa_lane/reference.v FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^) $(EQUIV_FILES),$(EQUIV_VERSION) $(THREADS))

$(EQUIV_WORK)/lane_synth/passed: $(EQUIV_WORK)/lane_synth/inputs.md5
	$(call equiv_run,$(@D),quinoa_lane,$(EQUIV_WORK)/quinoa_lane/reference.v,$(LANE_NETLIST),$(SYNTH_WORK)/quinoa_lane/hints,)
	@touch $@

# Netlist after the flow's placement, with the chains stitched
$(EQUIV_WORK)/lane_placed/inputs.md5: $(LANE_PLACED_NETLIST) $(EQUIV_WORK)/quinoa_lane/reference_scan.v FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^) $(EQUIV_FILES),$(EQUIV_VERSION) $(THREADS))

$(EQUIV_WORK)/lane_placed/passed: $(EQUIV_WORK)/lane_placed/inputs.md5
	$(call equiv_run,$(@D),quinoa_lane,$(EQUIV_WORK)/quinoa_lane/reference_scan.v,$(LANE_PLACED_NETLIST),$(SYNTH_WORK)/quinoa_lane/hints,scan_out)
	@touch $@

.PHONY: equiv-lane equiv-lane-place
equiv-lane:       $(EQUIV_WORK)/lane_synth/passed
equiv-lane-place: $(EQUIV_WORK)/lane_placed/passed

# ==========================================================================
# Testbench
# ==========================================================================

# The runs of the top's design file, each in the simulator and in
# Verilator, as sign-off runs them. The clock period is added last.
BENCH_WORK      := build/bench_runs
BENCH_TOP       := $(call json_field,$(TOP_DESIGN),bench top)
BENCH_FILES     := $(call json_field,$(TOP_DESIGN),bench files)
BENCH_DATA      := $(call json_field,$(TOP_DESIGN),bench data)
BENCH_PERIOD    := $(call json_field,$(TOP_DESIGN),clocks 0 period_ns)
BENCH_SOURCES   := $(TOP_RTL_ALL) $(filter-out $(TOP_RTL_ALL),$(BENCH_FILES))
BENCH_LIBRARIES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   tb/sram_model.sv

# Passes on exit 0 with BENCH PASS as the last line of its own, and no
# BENCH FAIL.
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

$(BENCH_WORK)/inputs.md5: FORCE
	$(call stamp_inputs,$(BENCH_SOURCES) $(HEADERS) $(BENCH_LIBRARIES) $(TOP_DESIGN) \
	  $(shell find $(BENCH_DATA) -type f | sort),$(SIM_VERSION) $(THREADS))

# One line a run: its name as sign-off gives it, then its plusargs.
$(BENCH_WORK)/runs.txt: $(BENCH_WORK)/inputs.md5
	@python3 -c 'import json, sys; \
	  [print(" ".join(word.lstrip("+") for word in run.split()).replace(" ", ","), run) \
	   for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(TOP_DESIGN) > $@
	@test -s $@

$(BENCH_WORK)/simulator.passed: $(BENCH_WORK)/runs.txt
	@mkdir -p $(@D)/simulator
	@failed=0; while read -r name plusargs; do \
	  log=$(@D)/simulator/$$name.log; status=0; \
	  $(call sim_command,$(BENCH_TOP),$(TOP_INCLUDE),$(BENCH_LIBRARIES),$(@D)/simulator/cache) \
	    $(BENCH_SOURCES) $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then echo "pass  simulator $$name"; \
	  else echo "FAIL  simulator $$name: $$log"; failed=1; fi; \
	done < $<; test $$failed -eq 0
	@touch $@

$(BENCH_WORK)/verilator/bench: $(BENCH_WORK)/inputs.md5
	@mkdir -p $(@D)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(THREADS) --top-module $(BENCH_TOP) \
	  $(addprefix -I,$(TOP_INCLUDE)) $(addprefix -v ,$(BENCH_LIBRARIES)) $(BENCH_SOURCES) \
	  --Mdir $(@D)/obj -o $(abspath $@) > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

$(BENCH_WORK)/verilator.passed: $(BENCH_WORK)/verilator/bench $(BENCH_WORK)/runs.txt
	@failed=0; while read -r name plusargs; do \
	  log=$(@D)/verilator/$$name.log; status=0; \
	  $(BENCH_WORK)/verilator/bench +verilator+seed+1 $$plusargs +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then echo "pass  verilator $$name"; \
	  else echo "FAIL  verilator $$name: $$log"; failed=1; fi; \
	done < $(BENCH_WORK)/runs.txt; test $$failed -eq 0
	@touch $@

.PHONY: bench
bench: $(BENCH_WORK)/simulator.passed $(BENCH_WORK)/verilator.passed

# The same runs with the lane port probes built in, which sign-off's bench
# may not have because they reach inside the design. Every pixel's lane
# latency is printed, and a pixel alone in the block with pix_ready high
# fails the run beyond N + 16.
$(BENCH_WORK)/latency/bench: $(BENCH_WORK)/inputs.md5
	@mkdir -p $(@D)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(THREADS) --top-module $(BENCH_TOP) +define+QUINOA_LANE_PROBES \
	  $(addprefix -I,$(TOP_INCLUDE)) $(addprefix -v ,$(BENCH_LIBRARIES)) $(BENCH_SOURCES) \
	  --Mdir $(@D)/obj -o $(abspath $@) > $(@D)/build.log 2>&1 || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

$(BENCH_WORK)/latency.txt: $(BENCH_WORK)/latency/bench $(BENCH_WORK)/runs.txt
	@failed=0; rm -f $@.part; while read -r name plusargs; do \
	  log=$(BENCH_WORK)/latency/$$name.log; status=0; \
	  $(BENCH_WORK)/latency/bench +verilator+seed+1 $$plusargs +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log) && grep -q '^LATENCY run' $$log; then \
	    grep '^LATENCY' $$log >> $@.part; echo "pass  latency $$name"; \
	  else echo "FAIL  latency $$name: $$log"; failed=1; fi; \
	done < $(BENCH_WORK)/runs.txt; test $$failed -eq 0
	@mv $@.part $@

.PHONY: bench-latency
bench-latency: $(BENCH_WORK)/latency.txt
	@cat $<

# ==========================================================================
# Pictures
# ==========================================================================

# The finished layouts of both levels, drawn by the open tools from their
# DEFs, as the README shows them.
ROUTED_PICTURES := $(LANE_PNR)/quinoa_lane_routed.png $(TOP_PNR)/quinoa_mbe_routed.png

$(LANE_PNR)/quinoa_lane_routed.png: $(LANE_PNR)/10_finish.def flow/quinoa_lane/picture.tcl flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LANE_PNR))/runtime PICTURE_STAGE=10_finish \
	  $(LANE_ENV) $(OPENROAD) -exit flow/quinoa_lane/picture.tcl > $(LANE_PNR)/logs/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LANE_PNR)/logs/picture_routed.log; exit 1; }
	@echo "lane picture: $@"

$(TOP_PNR)/quinoa_mbe_routed.png: $(TOP_PNR)/10_finish.def $(LANE_ABSTRACT) flow/quinoa_mbe/picture.tcl flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_PNR))/runtime PICTURE_STAGE=10_finish \
	  $(TOP_ENV) $(OPENROAD) -exit flow/quinoa_mbe/picture.tcl > $(TOP_PNR)/logs/picture_routed.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/logs/picture_routed.log; exit 1; }
	@echo "top picture: $@"

.PHONY: pictures
pictures: $(ROUTED_PICTURES)

# ==========================================================================
# Sign-off
# ==========================================================================

# Each level is judged on its placed layout. The top reads the placed
# lane's abstract and timing views in place of the hand-off views, so
# these are built first.
LANE_EARLY_INPUT ?= $(LANE_PLACED_DEF)
TOP_EARLY_INPUT  ?= $(TOP_PNR)/6_dplace.def
TOP_EARLY_VIEWS  := -D handoff=$(LANE_PNR)

SIGNOFF_JOBS ?= 8

.PHONY: signoff-function signoff-mutants signoff-early
signoff-function: lane-views
	signoff run signoff/quinoa_lane.toml --only lock,design,bench,coverage
	signoff run signoff/quinoa_mbe.toml --only lock,design,bench,coverage $(TOP_EARLY_VIEWS)

signoff-mutants: lane-views
	signoff run signoff/quinoa_lane.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/quinoa_lane.mutants
	signoff run signoff/quinoa_mbe.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/quinoa_mbe.mutants \
	  $(TOP_EARLY_VIEWS)

signoff-early: $(LANE_EARLY_INPUT) $(TOP_EARLY_INPUT) lane-views
	signoff run signoff/quinoa_lane.toml --early $(LANE_EARLY_INPUT)
	signoff run signoff/quinoa_mbe.toml --early $(TOP_EARLY_INPUT) $(TOP_EARLY_VIEWS)

# ==========================================================================
# Hand-off
# ==========================================================================

# The lane's views come first, since the top is routed against them. The
# lane's spares and decap are checked on its way to GDS, the top's here.
HANDOFF_FOLDERS ?= $(LANE_HANDOFF) $(TOP_HANDOFF)
HANDOFF_LANE     = LANE_ABSTRACT=$(LANE_HANDOFF)/quinoa_lane.lef TOP_LANE_VIEWS=$(LANE_HANDOFF)

.PHONY: handoff check-handoff
handoff:
	$(MAKE) lane-handoff
	$(MAKE) top-gds top-handoff $(HANDOFF_LANE)
	$(MAKE) --no-print-directory check-top-spares check-top-decap $(HANDOFF_LANE)
	$(MAKE) --no-print-directory check-handoff

# Each folder must match its manifest, every folder is checked, and the
# target fails if any of them does not.
check-handoff:
	@failed=0; for folder in $(HANDOFF_FOLDERS); do \
	  tclsh scripts/manifest.tcl check $$folder || failed=1; \
	done; test $$failed -eq 0

# ==========================================================================
# Continuous integration
# ==========================================================================

# Both levels are placed and held to their floorplans, the lane's last
# netlist is proved against the RTL, every level's constraints are judged,
# and the testbench and its mutants run at both levels.
.PHONY: test
test:
	$(MAKE) check-lane-floorplan
	$(MAKE) equiv-lane-place
	$(MAKE) lane-views
	$(MAKE) check-top-floorplan
	$(MAKE) signoff-early
	$(MAKE) signoff-function
	$(MAKE) signoff-mutants
