# ==========================================================================
# checks.mk
# Own checks beside sign-off, and the sign-off target
# ==========================================================================

include tools/checks.mk

CHECKS_WORK   := build/checks
LANE_PNR      ?= build/quinoa_lane/pnr
TOP_PNR       ?= build/quinoa_mbe/pnr
OPENROAD      ?= openroad -no_init -threads 4
STA           ?= sta -no_init -threads 4
YOSYS         ?= yosys

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# The simulator runs netlists on cells read from the slow Liberty, whose
# flops update like RTL registers, so that no bit is lost behind a clock
# buffer. The clock gate has a state table, which has a model of its own.
CHECK_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_GATES    := sg13g2_slgcp_1
CHECK_MODELS    = $(CHECKS_WORK)/cells/liberty_cells.v \
                  $(CHECKS_WORK)/cells/clock_gates.v \
                  tb/sram_model.sv

$(CHECKS_WORK)/cells/liberty_cells.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.part" \
	  > $(@D)/liberty_cells.log 2>&1 || { tail -n 20 $(@D)/liberty_cells.log; exit 1; }
	@mv $@.part $@

$(CHECKS_WORK)/cells/clock_gates.v: $(CHECK_CELL_LIB) scripts/cell_models.tcl
	@mkdir -p $(@D)
	@tclsh scripts/cell_models.tcl $< $@ $(CHECK_GATES)

# ==========================================================================
# Scan shift
# ==========================================================================

# Both clocks shift at the tester's period from the shift constraints.
SCAN_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk  *-period  *\([0-9.]*\).*/\1/p' constraints/quinoa_mbe.shift.sdc)

SCAN_LANE_NETLIST ?= $(LANE_PNR)/6_dplace.v
SCAN_LANE_CHAINS  ?= $(LANE_PNR)/reports/5_stitch.chains.txt
SCAN_TOP_NETLIST  ?= $(TOP_PNR)/6_dplace.v
SCAN_TOP_CHAINS   ?= $(TOP_PNR)/reports/5_stitch.chains.txt

SCAN_LANE_HOLD := rst_n 1 test_mode 1 scan_en 1
SCAN_TOP_HOLD  := rst_n 1 hresetn 1 test_mode 1 scan_en 1

# $(1) work folder, $(2) netlists
define scan_shift_run
	@start=$$(date +%s); status=0; \
	  $(call check_sim,scan_shift_bench,,$(CHECK_MODELS),$(1)/cache) $(2) $(1)/bench.sv \
	    < /dev/null > $(1)/sim.log 2>&1 || status=$$?; \
	  grep -E "^(pass|FAIL|SCAN SHIFT)" $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  echo "scan shift: exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(1)/sim.log && ! grep -q "^FAIL" $(1)/sim.log
endef

$(CHECKS_WORK)/scan_lane/bench.sv: $(SCAN_LANE_NETLIST) scripts/scan_shift.tcl FORCE
	@test -n "$(SCAN_PERIOD_NS)" || { echo "scan shift: no clk period in the shift constraints"; exit 1; }
	@tclsh scripts/scan_shift.tcl $@ top quinoa_lane netlist $(SCAN_LANE_NETLIST) \
	  chains $(SCAN_LANE_CHAINS) hold "$(SCAN_LANE_HOLD)" period $(SCAN_PERIOD_NS)

# The lanes are linked in as netlists, so their chains shift too.
$(CHECKS_WORK)/scan_top/bench.sv: $(SCAN_TOP_NETLIST) scripts/scan_shift.tcl FORCE
	@test -n "$(SCAN_PERIOD_NS)" || { echo "scan shift: no clk period in the shift constraints"; exit 1; }
	@tclsh scripts/scan_shift.tcl $@ top quinoa_mbe netlist $(SCAN_TOP_NETLIST) \
	  chains $(SCAN_TOP_CHAINS) through $(SCAN_LANE_CHAINS) hold "$(SCAN_TOP_HOLD)" period $(SCAN_PERIOD_NS)

.PHONY: check-scan-shift check-scan-shift-lane check-scan-shift-top
check-scan-shift-lane: $(CHECKS_WORK)/scan_lane/bench.sv $(CHECK_MODELS)
	$(call scan_shift_run,$(CHECKS_WORK)/scan_lane,$(SCAN_LANE_NETLIST))

check-scan-shift-top: $(CHECKS_WORK)/scan_top/bench.sv $(CHECK_MODELS) $(SCAN_LANE_NETLIST)
	$(call scan_shift_run,$(CHECKS_WORK)/scan_top,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST))

check-scan-shift: check-scan-shift-lane check-scan-shift-top

# ==========================================================================
# Four-state reset
# ==========================================================================

# The RTL, the synthesized netlists and the placed ones, each with the
# lanes in it.
RESET_PERIODS = +period_ns=$(call json_field,$(TOP_DESIGN),clocks 0 period_ns) \
                +hclk_period_ns=$(call json_field,$(TOP_DESIGN),clocks 1 period_ns)

# $(1) work folder, $(2) sources, $(3) include folders
define reset_x_run
	@test "$(call json_field,$(TOP_DESIGN),clocks 0 port) $(call json_field,$(TOP_DESIGN),clocks 1 port)" = "clk hclk" \
	  || { echo "reset x: $(TOP_DESIGN) does not list clk and hclk in that order"; exit 1; }
	@mkdir -p $(1)
	@start=$$(date +%s); status=0; \
	  $(call check_sim,reset_x_bench,$(3),$(CHECK_MODELS),$(1)/cache) $(2) scripts/reset_x.sv $(RESET_PERIODS) \
	    < /dev/null > $(1)/sim.log 2>&1 || status=$$?; \
	  grep -E "^(FAIL|RESET X)" $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  echo "reset x: exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/sim.log"; \
	  test $$status -eq 0 && grep -q "^RESET X PASS" $(1)/sim.log && ! grep -q "^FAIL" $(1)/sim.log
endef

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-placed
check-reset-x-rtl: $(CHECK_MODELS) scripts/reset_x.sv
	$(call reset_x_run,$(CHECKS_WORK)/reset_rtl,$(TOP_RTL_ALL),$(TOP_INCLUDE))

check-reset-x-synth: $(CHECK_MODELS) scripts/reset_x.sv $(LANE_NETLIST) $(TOP_NETLIST)
	$(call reset_x_run,$(CHECKS_WORK)/reset_synth,$(LANE_NETLIST) $(TOP_NETLIST),)

check-reset-x-placed: $(CHECK_MODELS) scripts/reset_x.sv $(LANE_PNR)/6_dplace.v $(TOP_PNR)/6_dplace.v
	$(call reset_x_run,$(CHECKS_WORK)/reset_placed,$(LANE_PNR)/6_dplace.v $(TOP_PNR)/6_dplace.v,)

check-reset-x: check-reset-x-rtl check-reset-x-synth check-reset-x-placed

# ==========================================================================
# Mutant proofs
# ==========================================================================

# Surviving mutants of the top that no test can reach are proved to change
# no port. Each gets a miter of the RTL with and without it, which the model
# checker must prove within its time. Mutant 29 rests on two masks, root
# and drain, which are proved the same way. Mutant 102 (cmd_ready stuck at
# 0) is caught by the testbench, so its miter must show a difference.
MUTANT_WORK    := build/mutant_proofs
MUTANT_PROVED  := 6 13 29 root drain
MUTANT_REFUTED := 102
MUTANT_SECONDS ?= 1800
YOSYS_ABC      ?= yosys-abc

MUTANT_INPUTS = scripts/mutant_proof.tcl scripts/sram_proof_model.v $(CHECKS_WORK)/cells/clock_gates.v \
                $(TOP_RTL_ALL) $(HEADERS) $(TOP_DESIGN)

$(MUTANT_WORK)/%/miter.aig: $(MUTANT_INPUTS)
	@mkdir -p $(@D)
	@tclsh scripts/mutant_proof.tcl $* $(@D) $(CHECKS_WORK)/cells/clock_gates.v
	@$(YOSYS) -q -l $(@D)/miter.log $(@D)/miter.ys > /dev/null 2>&1 \
	  || { grep -m 5 ERROR $(@D)/miter.log; exit 1; }

# Signal correspondence merges what the two copies share, and property
# directed reachability proves the rest or finds a trace. Where nothing is
# left after the merge and no output is asserted, the outputs are constant
# 0, which the reachability step reports as solved but not as proved.
# Anything else, a time-out included, is no answer.
$(MUTANT_WORK)/%/verdict.txt: $(MUTANT_WORK)/%/miter.aig
	@start=$$(date +%s); status=0; \
	  $(YOSYS_ABC) -c "read_aiger $<; print_stats; &get; &scorr; &put; print_stats; pdr -T $(MUTANT_SECONDS)" \
	    > $(@D)/check.log 2>&1 || status=$$?; \
	  merged=$$(grep "i/o =" $(@D)/check.log | sed -n 2p | grep -c "lat = *0  *and = *0 " || true); \
	  if grep -q "was asserted in frame" $(@D)/check.log; then verdict=differs; \
	  elif grep -q "^Property proved" $(@D)/check.log; then verdict=proved; \
	  elif [ "$$merged" = 1 ] && grep -q "^All outputs solved" $(@D)/check.log; then verdict=proved; \
	  else verdict=open; fi; \
	  echo "$$verdict after $$(( $$(date +%s) - start )) s, exit $$status" > $@
	@echo "mutant $*: $$(cat $@), log $(@D)/check.log"

.PHONY: check-mutant-proofs
check-mutant-proofs: $(foreach number,$(MUTANT_PROVED) $(MUTANT_REFUTED),$(MUTANT_WORK)/$(number)/verdict.txt)
	@failed=0; \
	  for number in $(MUTANT_PROVED); do \
	    grep -q "^proved " $(MUTANT_WORK)/$$number/verdict.txt || { echo "FAIL  mutant $$number not proved"; failed=1; }; \
	  done; \
	  for number in $(MUTANT_REFUTED); do \
	    grep -q "^differs " $(MUTANT_WORK)/$$number/verdict.txt || { echo "FAIL  mutant $$number shows no difference"; failed=1; }; \
	  done; \
	  test $$failed -eq 0 && echo "mutant proofs passed: $(MUTANT_PROVED) proved, $(MUTANT_REFUTED) differs"

# ==========================================================================
# Extraction set-up
# ==========================================================================

.PHONY: check-extraction
check-extraction: scripts/check_extraction.tcl
	@mkdir -p $(CHECKS_WORK)/extraction
	@start=$$(date +%s); status=0; \
	  CHECK_WORK=$(CHECKS_WORK)/extraction $(OPENROAD) -exit scripts/check_extraction.tcl \
	    > $(CHECKS_WORK)/extraction/check.log 2>&1 || status=$$?; \
	  grep -E "^(pass|FAIL|note|extraction check)" $(CHECKS_WORK)/extraction/check.log \
	    || tail -n 20 $(CHECKS_WORK)/extraction/check.log; \
	  echo "extraction: exit $$status after $$(( $$(date +%s) - start )) s, log $(CHECKS_WORK)/extraction/check.log"; \
	  test $$status -eq 0 && grep -q "^extraction check passed" $(CHECKS_WORK)/extraction/check.log

# ==========================================================================
# Flat timing
# ==========================================================================

# The top's final netlist with the lane's linked into all four instances,
# and each level's extracted parasitics of the corner. The top's finishing
# stage adds filler alone, so its routed parasitics are final. Setup is
# taken at the slow corner and hold at the fast one, each in a session of
# its own.
LANE_HANDOFF          ?= build/quinoa_lane/handoff
LANE_KIT              ?= build/kit
FLAT_SRAM             := $(LANE_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist
FLAT_LANE_NETLIST     ?= $(LANE_HANDOFF)/quinoa_lane.v
FLAT_TOP_NETLIST      ?= $(TOP_PNR)/10_finish.v
FLAT_LANE_SPEF_SLOW   ?= $(LANE_HANDOFF)/quinoa_lane.slow_1p08V_125C.spef
FLAT_LANE_SPEF_FAST   ?= $(LANE_HANDOFF)/quinoa_lane.fast_1p32V_m40C.spef
FLAT_TOP_SPEF_SLOW    ?= $(TOP_PNR)/9_droute.slow.spef
FLAT_TOP_SPEF_FAST    ?= $(TOP_PNR)/9_droute.fast.spef
FLAT_SRAM_VIEWS       := $(FLAT_SRAM)_slow_1p08V_125C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib

# $(1) work folder, $(2) max or min, $(3) extracted or estimated,
# $(4) lane netlist, $(5) top netlist, $(6) lane SPEF, $(7) top SPEF
define flat_timing_run
	@mkdir -p $(1)
	@start=$$(date +%s); status=0; \
	  FLAT_STEP=check FLAT_SIDE=$(2) FLAT_PARASITICS=$(3) FLAT_LANE_NETLIST=$(4) FLAT_TOP_NETLIST=$(5) \
	  FLAT_LANE_SPEF=$(6) FLAT_TOP_SPEF=$(7) FLAT_SDC=$(TOP_SDC) FLAT_SRAM_LIBS=$(LANE_KIT) FLAT_WORK=$(1) \
	    $(STA) -exit scripts/flat_timing.tcl < /dev/null > $(1)/check.log 2>&1 || status=$$?; \
	  grep -E "^(pass|FAIL|flat timing)" $(1)/check.log || tail -n 20 $(1)/check.log; \
	  echo "flat timing: exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/check.log"; \
	  test $$status -eq 0 && grep -q "^flat timing passed" $(1)/check.log
endef

FLAT_INPUTS = scripts/flat_timing.tcl $(TOP_SDC) $(FLAT_SRAM_VIEWS) $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)

.PHONY: check-flat-timing check-flat-timing-setup check-flat-timing-hold
check-flat-timing-setup: $(FLAT_INPUTS) $(FLAT_LANE_SPEF_SLOW) $(FLAT_TOP_SPEF_SLOW)
	$(call flat_timing_run,$(CHECKS_WORK)/flat_setup,max,extracted,$(FLAT_LANE_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_LANE_SPEF_SLOW),$(FLAT_TOP_SPEF_SLOW))

check-flat-timing-hold: $(FLAT_INPUTS) $(FLAT_LANE_SPEF_FAST) $(FLAT_TOP_SPEF_FAST)
	$(call flat_timing_run,$(CHECKS_WORK)/flat_hold,min,extracted,$(FLAT_LANE_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_LANE_SPEF_FAST),$(FLAT_TOP_SPEF_FAST))

check-flat-timing: check-flat-timing-setup check-flat-timing-hold

# --------------------------------------------------------------------------
# Trial on the placed netlists
# --------------------------------------------------------------------------

# Until both levels are routed, the placed netlists are timed with wires
# estimated from each level's placement and with ideal clocks. The figures
# are estimates and never stand for sign-off.
FLAT_PLACED := $(CHECKS_WORK)/flat_placed

# $(1) DEF, $(2) macro abstract, $(3) macro timing view
define flat_estimate
	@mkdir -p $(@D)
	@FLAT_STEP=estimate FLAT_DEF=$(1) FLAT_MACRO_LEF=$(2) FLAT_MACRO_LIB=$(3) FLAT_SPEF=$@ \
	  $(OPENROAD) -exit scripts/flat_timing.tcl < /dev/null > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep "^estimate:" $@.log
endef

$(FLAT_PLACED)/quinoa_lane.spef: $(LANE_PNR)/6_dplace.def $(FLAT_SRAM)_slow_1p08V_125C.lib scripts/flat_timing.tcl
	$(call flat_estimate,$<,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef,$(FLAT_SRAM)_slow_1p08V_125C.lib)

$(FLAT_PLACED)/quinoa_mbe.spef: $(TOP_PNR)/6_dplace.def $(LANE_PNR)/quinoa_lane.lef $(LANE_PNR)/quinoa_lane_slow_1p08V_125C.lib scripts/flat_timing.tcl
	$(call flat_estimate,$<,$(LANE_PNR)/quinoa_lane.lef,$(LANE_PNR)/quinoa_lane_slow_1p08V_125C.lib)

FLAT_PLACED_INPUTS = scripts/flat_timing.tcl $(TOP_SDC) $(FLAT_SRAM_VIEWS) $(LANE_PNR)/6_dplace.v $(TOP_PNR)/6_dplace.v \
                     $(FLAT_PLACED)/quinoa_lane.spef $(FLAT_PLACED)/quinoa_mbe.spef

.PHONY: check-flat-timing-placed check-flat-timing-placed-setup check-flat-timing-placed-hold
check-flat-timing-placed-setup: $(FLAT_PLACED_INPUTS)
	$(call flat_timing_run,$(FLAT_PLACED)/setup,max,estimated,$(LANE_PNR)/6_dplace.v,$(TOP_PNR)/6_dplace.v,$(FLAT_PLACED)/quinoa_lane.spef,$(FLAT_PLACED)/quinoa_mbe.spef)

check-flat-timing-placed-hold: $(FLAT_PLACED_INPUTS)
	$(call flat_timing_run,$(FLAT_PLACED)/hold,min,estimated,$(LANE_PNR)/6_dplace.v,$(TOP_PNR)/6_dplace.v,$(FLAT_PLACED)/quinoa_lane.spef,$(FLAT_PLACED)/quinoa_mbe.spef)

check-flat-timing-placed: check-flat-timing-placed-setup check-flat-timing-placed-hold

# ==========================================================================
# Idle power
# ==========================================================================

# Standard-cell power of the top's final netlist with the lane's netlist in
# all four instances, at the typical corner. The activity comes from the
# testbench's idle and workload runs on that netlist, between the FIGURE
# markers that each run prints. The markers are read from the same run on
# the RTL first, and the netlist run must print them at the same times.
POWER_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
POWER_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
POWER_LANE_SPEF    ?= $(LANE_HANDOFF)/quinoa_lane.typ_1p20V_25C.spef
POWER_TOP_SPEF     ?= $(TOP_PNR)/9_droute.nominal.spef
POWER_PARASITICS   ?= extracted
POWER_WORK         ?= $(CHECKS_WORK)/power
POWER_WINDOWS      := $(CHECKS_WORK)/power_windows
POWER_SRAM_VIEW    := $(FLAT_SRAM)_typ_1p20V_25C.lib
POWER_CELLS         = $(filter $(CHECKS_WORK)/cells/%,$(CHECK_MODELS))
POWER_MACROS        = $(filter-out $(CHECKS_WORK)/cells/%,$(CHECK_MODELS))
POWER_DUT          := dut

# --------------------------------------------------------------------------
# Windows from the RTL
# --------------------------------------------------------------------------

$(POWER_WINDOWS)/inputs.md5: FORCE
	$(call stamp_inputs,$(BENCH_SOURCES) $(HEADERS) $(BENCH_LIBRARIES) $(shell find $(BENCH_DATA) -type f | sort),$(SIM_VERSION) $(BENCH_PERIOD))

# Start and end of a run's window in ps
$(POWER_WINDOWS)/%.window: $(POWER_WINDOWS)/inputs.md5
	@status=0; $(call sim_command,$(BENCH_TOP),$(TOP_INCLUDE),$(BENCH_LIBRARIES),$(@D)/cache_$*) \
	  $(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) < /dev/null > $(@D)/$*.log 2>&1 || status=$$?; \
	  { test $$status -eq 0 && $(call bench_verdict,$(@D)/$*.log); } \
	  || { echo "idle power: the $* run fails on the RTL, log $(@D)/$*.log"; exit 1; }
	@awk -v run=$* '$$1 == "FIGURE" && $$2 == run "_start_ns" {start = $$3} \
	    $$1 == "FIGURE" && $$2 == run "_end_ns" {end = $$3} \
	    END {if (start == "" || end == "" || end + 0 <= start + 0) exit 1; \
	         printf "%d %d\n", start * 1000 + 0.5, end * 1000 + 0.5}' $(@D)/$*.log > $@.part \
	  || { echo "idle power: the $* run prints no window, log $(@D)/$*.log"; exit 1; }
	@mv $@.part $@

# --------------------------------------------------------------------------
# Activity on the netlist
# --------------------------------------------------------------------------

# The markers are rounded to 0.1 ns, so the run is stopped 100 ps behind
# the window to be sure that its end marker is printed.
$(POWER_WORK)/%/activity.saif: $(POWER_WINDOWS)/%.window $(CHECK_MODELS) $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST)
	@mkdir -p $(@D)
	@read start end < $<; stop=$$((end + 100)); echo "idle power: $* run on the netlist from $$start to $$end ps"; \
	  begin=$$(date +%s); status=0; \
	  $(call activity_sim,$(BENCH_TOP),$(POWER_MACROS),$(@D)/cache,$@.part,$(BENCH_TOP).$(POWER_DUT),$$start,$$stop,$(@D)/status.txt) \
	    $(POWER_CELLS) $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST) $(BENCH_FILES) +test=$* +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $(@D)/sim.log 2>&1 || status=$$?; \
	  echo "idle power: $* run took $$(( $$(date +%s) - begin )) s, log $(@D)/sim.log"; \
	  $(call activity_sim_stopped,$(@D)/status.txt) \
	    || { echo "idle power: the $* run ended before its window did (exit $$status)"; tail -n 20 $(@D)/sim.log; exit 1; }; \
	  if grep -qE "ERROR|BENCH FAIL" $(@D)/sim.log; then \
	    grep -m 5 -E "ERROR|BENCH FAIL" $(@D)/sim.log; echo "idle power: the $* run fails on the netlist"; exit 1; fi; \
	  grep "^FIGURE $*_" $(POWER_WINDOWS)/$*.log > $(@D)/markers.rtl; grep "^FIGURE $*_" $(@D)/sim.log > $(@D)/markers.netlist; \
	  cmp -s $(@D)/markers.rtl $(@D)/markers.netlist \
	    || { echo "idle power: the $* run's markers differ between RTL and netlist"; diff $(@D)/markers.rtl $(@D)/markers.netlist; exit 1; }
	@mv $@.part $@

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

$(POWER_WORK)/%/power.txt: $(POWER_WORK)/%/activity.saif scripts/idle_power.tcl $(POWER_LANE_SPEF) $(POWER_TOP_SPEF) \
                           $(POWER_SRAM_VIEW) $(TOP_SDC)
	@POWER_STEP=power POWER_WORK=$(@D) POWER_LANE_NETLIST=$(POWER_LANE_NETLIST) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  POWER_LANE_SPEF=$(POWER_LANE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SDC=$(TOP_SDC) \
	  POWER_SRAM_LIBS=$(LANE_KIT) POWER_SAIF=$< POWER_SCOPE=$(BENCH_TOP)/$(POWER_DUT) POWER_PARASITICS=$(POWER_PARASITICS) \
	  $(STA) -exit scripts/idle_power.tcl < /dev/null > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; rm -f $@; exit 1; }
	@grep -E "^(idle power|activity|power):" $(@D)/power.log | sed 's/^/$*: /'

.PHONY: check-idle-power check-idle-power-placed
check-idle-power: $(POWER_WORK)/idle/power.txt $(POWER_WORK)/workload/power.txt
	@POWER_STEP=compare POWER_WORK=$(POWER_WORK) POWER_PARASITICS=$(POWER_PARASITICS) \
	  tclsh scripts/idle_power.tcl > $(POWER_WORK)/compare.log 2>&1; status=$$?; \
	  cat $(POWER_WORK)/compare.log; \
	  test $$status -eq 0 && grep -q "^idle power check passed" $(POWER_WORK)/compare.log

# --------------------------------------------------------------------------
# Trial on the placed netlists
# --------------------------------------------------------------------------

# The placed netlists have no clock tree, so the clock's own power is left
# out and the figures are estimates. Wires are estimated from placement.
check-idle-power-placed: $(FLAT_PLACED)/quinoa_lane.spef $(FLAT_PLACED)/quinoa_mbe.spef
	@$(MAKE) --no-print-directory check-idle-power POWER_WORK=$(CHECKS_WORK)/power_placed POWER_PARASITICS=estimated \
	  POWER_LANE_NETLIST=$(LANE_PNR)/6_dplace.v POWER_TOP_NETLIST=$(TOP_PNR)/6_dplace.v \
	  POWER_LANE_SPEF=$(FLAT_PLACED)/quinoa_lane.spef POWER_TOP_SPEF=$(FLAT_PLACED)/quinoa_mbe.spef

# ==========================================================================
# Sign-off
# ==========================================================================

# Every level is built to GDS from the checkout, the lane first, and the
# top then reads the routed lane's own views. The project's own checks and
# the sign-off command of each level all run, with the scan shift on the
# final netlists, and the target fails at the end if any of them did, so
# that one run lists every open item.
SIGNOFF_CHECKS := check-scan-shift check-reset-x check-extraction check-flat-timing check-idle-power \
                  check-lane-floorplan check-top-floorplan check-top-spares check-top-decap \
                  check-mutant-proofs
SIGNOFF_LEVELS := quinoa_lane quinoa_mbe
SIGNOFF_VIEWS   = LANE_ABSTRACT=$(LANE_HANDOFF)/quinoa_lane.lef TOP_LANE_VIEWS=$(LANE_HANDOFF) \
                  SCAN_LANE_NETLIST=$(FLAT_LANE_NETLIST) SCAN_TOP_NETLIST=$(FLAT_TOP_NETLIST)

# The sign-off command has a line of its own, so that make -n prints it
# and never runs it.
SIGNOFF_FAILED := $(CHECKS_WORK)/signoff.failed

.PHONY: signoff
signoff:
	$(MAKE) lane-finish
	$(MAKE) lane-handoff
	$(MAKE) top-finish top-gds top-handoff $(SIGNOFF_VIEWS)
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_VIEWS) || echo "$$check" >> $(SIGNOFF_FAILED); \
	done
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml || echo "signoff:$$level" >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff passed: both levels and every own check"
