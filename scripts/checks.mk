# ==========================================================================
# checks.mk
# Scan shift, reset and extraction set-up checks
# ==========================================================================

include tools/checks.mk

CHECKS_WORK   := build/checks
LANE_PNR      ?= build/quinoa_lane/pnr
TOP_PNR       ?= build/quinoa_mbe/pnr
OPENROAD      ?= openroad -no_init -threads 4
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
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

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
