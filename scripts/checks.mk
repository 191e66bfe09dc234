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
# AHB reset in a staging write
# ==========================================================================

# The staging_reset case, which the ahb_reset run holds too, on the top's
# final netlist with the delays of each corner. OpenSTA writes the SDF from
# the hand-off netlist and SPEF with sign-off's Liberty, and the lanes run
# from their RTL. A corner fails where a staging word other than the one
# written changes, where the simulator leaves a cell of the SDF without its
# delays, or where the run does not finish in its time.
STAGING_WORK      ?= $(CHECKS_WORK)/staging_reset
STAGING_TOP       ?= $(TOP_HANDOFF)
STAGING_LANE      ?= $(LANE_HANDOFF)
STAGING_CORNERS   := slow_1p08V_125C fast_1p32V_m40C
STAGING_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STAGING_SECONDS   := 900
STAGING_SOURCES    = $(LANE_RTL) $(STAGING_TOP)/quinoa_mbe.v $(BENCH_FILES)

$(STAGING_WORK)/%/quinoa_mbe.sdf: $(STAGING_TOP)/quinoa_mbe.v $(STAGING_TOP)/quinoa_mbe.%.spef \
                                  $(STAGING_TOP)/quinoa_mbe.func.%.sdc $(STAGING_LANE)/quinoa_lane_%.lib scripts/staging_sdf.tcl
	@mkdir -p $(@D)
	@STAGING_CORNER=$* STAGING_CELLS=$(STAGING_CELL_LIBS)/sg13g2_stdcell_$*.lib \
	  STAGING_LANE_LIB=$(STAGING_LANE)/quinoa_lane_$*.lib STAGING_NETLIST=$(STAGING_TOP)/quinoa_mbe.v \
	  STAGING_SPEF=$(STAGING_TOP)/quinoa_mbe.$*.spef STAGING_SDC=$(STAGING_TOP)/quinoa_mbe.func.$*.sdc STAGING_SDF=$@ \
	  $(STA) -exit scripts/staging_sdf.tcl < /dev/null > $(@D)/sdf.log 2>&1 || { tail -n 20 $(@D)/sdf.log; exit 1; }
	@test -s $@ || { echo "staging reset: no SDF written, log $(@D)/sdf.log"; exit 1; }
	@grep "^staging sdf:" $(@D)/sdf.log

.PHONY: check-staging-reset check-staging-fault
check-staging-reset: $(foreach corner,$(STAGING_CORNERS),$(STAGING_WORK)/$(corner)/quinoa_mbe.sdf) \
                     $(STAGING_SOURCES) $(BENCH_LIBRARIES) tests/cases/staging_reset.script.hex
	@failed=0; for corner in $(STAGING_CORNERS); do \
	  folder=$(STAGING_WORK)/$$corner; log=$$folder/sim.log; sdf=$$folder/quinoa_mbe.sdf; status=0; start=$$(date +%s); \
	  timeout $(STAGING_SECONDS) \
	    $(call sdf_sim,$(BENCH_TOP),$(LANE_INCLUDE),$(BENCH_LIBRARIES),$$folder/cache,$(BENCH_TOP).dut,$$sdf) \
	    $(STAGING_SOURCES) +test=staging_reset +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	  echo "staging reset: $$corner, exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  grep -m 10 -E "^(STAGING CUT at|ERROR)" $$log || true; grep -E "^STAGING CUT [0-9]" $$log || true; \
	  if ! $(call sdf_annotated,$$log,$$sdf); then echo "FAIL  $$corner: the SDF is not annotated on every cell"; failed=1; \
	  elif [ $$status -ne 0 ] || ! $(call sdf_bench_verdict,$$log) || ! grep -q "^STAGING CUT [0-9]* offsets" $$log \
	    || grep -q "^STAGING CUT at" $$log; then echo "FAIL  $$corner"; failed=1; \
	  else echo "pass  $$corner"; fi; \
	done; test $$failed -eq 0 && echo "staging reset check passed at $(STAGING_CORNERS)"

# The ahb_reset run on a copy of the RTL whose staging bank takes a write
# at another word while hresetn is low must list changed words and fail.
STAGING_FAULT := tests/faults/staging_word.patch

$(STAGING_WORK)/fault/copy/patched: $(STAGING_FAULT) $(TOP_RTL_ALL) $(HEADERS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -R rtl $(@D)/rtl
	@patch -d $(@D) -p1 -s < $(STAGING_FAULT)
	@touch $@

check-staging-fault: $(STAGING_WORK)/fault/copy/patched $(BENCH_SOURCES) tests/cases/ahb_reset.script.hex
	@copy=$(STAGING_WORK)/fault/copy; log=$(STAGING_WORK)/fault/ahb_reset.log; status=0; \
	  $(call sim_command,$(BENCH_TOP),$$copy/rtl,$(BENCH_LIBRARIES),$(STAGING_WORK)/fault/cache) \
	    $(patsubst rtl/%,$$copy/rtl/%,$(BENCH_SOURCES)) +test=ahb_reset +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  grep -m 3 "^STAGING CUT at" $$log || true; \
	  test $$status -ne 0 && grep -q "^STAGING CUT at" $$log && grep -q "staging cut: other words changed" $$log \
	    || { echo "FAIL  the ahb_reset run did not catch the fault, exit $$status, log $$log"; exit 1; }; \
	  echo "staging fault caught: $$(grep -c '^STAGING CUT at' $$log) changed words, log $$log"

# ==========================================================================
# Rate with full windows
# ==========================================================================

# The latency run's window of three 16-tap tiles in a row, every window
# full, in both simulators, held to the active rate. signoff/pending lists
# the miss as full_window_rate, which the check then reports as open.
FULL_RATE_LOGS  = $(BENCH_WORK)/simulator/test=latency.log $(BENCH_WORK)/verilator/test=latency.log
FULL_RATE_WORK := $(CHECKS_WORK)/full_window_rate

.PHONY: check-full-window-rate check-full-window-rate-fault
check-full-window-rate: scripts/full_window_rate.py
	@$(MAKE) --no-print-directory bench > /dev/null
	@python3 scripts/full_window_rate.py --pending signoff/pending $(FULL_RATE_LOGS)

# The check fails on a figure below the active rate that is not listed, on
# a log without the figure, and on logs that disagree.
check-full-window-rate-fault: scripts/full_window_rate.py
	@mkdir -p $(FULL_RATE_WORK)
	@printf 'FIGURE heavy_run_full_mpix_s 60.36\nBENCH PASS\n' > $(FULL_RATE_WORK)/low.log
	@printf 'FIGURE heavy_run_full_mpix_s 60.37\nBENCH PASS\n' > $(FULL_RATE_WORK)/other.log
	@printf 'FIGURE clustered_full_mpix_s 67.33\nBENCH PASS\n' > $(FULL_RATE_WORK)/none.log
	@printf 'full_window_rate   listed\n' > $(FULL_RATE_WORK)/pending
	@: > $(FULL_RATE_WORK)/empty
	@failed=0; \
	  for case in "empty low.log" "pending none.log" "pending low.log other.log"; do \
	    set -- $$case; list=$$1; shift; \
	    logs=""; for log in "$$@"; do logs="$$logs $(FULL_RATE_WORK)/$$log"; done; \
	    if python3 scripts/full_window_rate.py --pending $(FULL_RATE_WORK)/$$list $$logs \
	         > $(FULL_RATE_WORK)/out.txt 2>&1; then \
	      echo "FAIL  the check passed with $$list on $$*"; failed=1; \
	    else echo "caught: $$(cat $(FULL_RATE_WORK)/out.txt)"; fi; \
	  done; test $$failed -eq 0
	@python3 scripts/full_window_rate.py --pending $(FULL_RATE_WORK)/pending $(FULL_RATE_WORK)/low.log \
	  | grep -q '^OPEN ' || { echo "FAIL  a listed miss is not reported as open"; exit 1; }
	@echo "full window rate check: every bad input caught"

# ==========================================================================
# Mutant proofs
# ==========================================================================

# Surviving mutants of the top that no test can reach are proved to change
# no port. Each gets a miter of the RTL with and without it, which the model
# checker must prove within its time. Mutant 28 rests on two masks, root
# and drain, which are proved the same way. Mutant 102 (cmd_ready stuck at
# 0) is caught by the testbench, so its miter must show a difference.
# Mutant 20, the fourth survivor, has no proof. Its miter keeps the
# dispatcher, the spine, the transform unit's item pipeline and lane 1
# open. Left free, the boxed lanes release tiles whose windows still wait,
# the window queue takes more than 16 entries, and its head entry is
# overwritten in mid-window, so that the rest of a window reaches lane 1
# from an odd skid entry: a difference after 200 steps. Every lane's
# release is therefore held to the lane's proved release rule (see below),
# seen on the core clock. The rule rests on the dispatcher sending work only
# for loaded windows, which its assertions check in simulation alone. With
# that assumption signal correspondence leaves 1,963 of 21,923 registers,
# and the reachability step was undecided after 3,000 s. The mutant is not
# listed here and stays an open item.
MUTANT_WORK    := build/mutant_proofs
MUTANT_PROVED  := 7 14 28 root drain
MUTANT_REFUTED := 102
MUTANT_SECONDS ?= 1800
YOSYS_ABC      ?= yosys-abc

MUTANT_INPUTS = scripts/mutant_proof.tcl scripts/sram_proof_model.v scripts/release_rule.v $(CHECKS_WORK)/cells/clock_gates.v \
                $(TOP_RTL_ALL) $(HEADERS) $(TOP_DESIGN)

$(MUTANT_WORK)/%/miter.aig: $(MUTANT_INPUTS)
	@mkdir -p $(@D)
	@tclsh scripts/mutant_proof.tcl $* $(@D) $(CHECKS_WORK)/cells/clock_gates.v
	@$(YOSYS) -q -l $(@D)/miter.log $(@D)/miter.ys > /dev/null 2>&1 \
	  || { grep -m 5 ERROR $(@D)/miter.log; exit 1; }

# Signal correspondence merges what the two copies share, by induction over
# four cycles (over one cycle, too little of mutant 28's miter was merged
# for the next step to end within its time), and property directed
# reachability proves the rest or finds a trace. Where nothing is
# left after the merge and no output is asserted, the outputs are constant
# 0, which the reachability step reports as solved but not as proved.
# Anything else, a time-out included, is no answer.
# Assumptions are folded into the outputs first, so that a trace must keep
# them in every cycle.
define model_run
start=$$(date +%s); status=0; \
	  $(YOSYS_ABC) -c "read_aiger $<; fold; print_stats; &get; &scorr -F 4; &put; print_stats; pdr -T $(MUTANT_SECONDS)" \
	    > $(@D)/check.log 2>&1 || status=$$?; \
	  merged=$$(grep "i/o =" $(@D)/check.log | sed -n 2p | grep -c "lat = *0  *and = *0 " || true); \
	  if grep -q "was asserted in frame" $(@D)/check.log; then verdict=differs; \
	  elif grep -q "^Property proved" $(@D)/check.log; then verdict=proved; \
	  elif [ "$$merged" = 1 ] && grep -q "^All outputs solved" $(@D)/check.log; then verdict=proved; \
	  else verdict=open; fi; \
	  echo "$$verdict after $$(( $$(date +%s) - start )) s, exit $$status" > $@
endef

define model_check
	@$(model_run)
endef

$(MUTANT_WORK)/%/verdict.txt: $(MUTANT_WORK)/%/miter.aig
	$(model_check)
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

# --------------------------------------------------------------------------
# Release rule
# --------------------------------------------------------------------------

# A lane releases a tile once, after the tile's last work item and once
# every quarter of its window has arrived at its load port, as long as the
# dispatcher and the spine keep their side (scripts/release_rule.v). The
# rule is proved on the lane and must show a difference on a copy with the
# early release of the fault patch. The top's workload test runs on that
# copy too, and each release and window queue assertion must fire there.
RELEASE_WORK       := build/release_proof
RELEASE_FAULT      := tests/faults/early_release.patch
RELEASE_ASSERTIONS := u_window_address.release_written g_release[0].release_loaded u_dispatch.queue_limit \
                      u_dispatch.queue_free
RELEASE_INPUTS      = scripts/release_proof.tcl scripts/release_proof.v scripts/release_rule.v \
                      scripts/sram_proof_model.v $(LANE_DESIGN) $(LANE_RTL) $(HEADERS)

# $(1) root of the rtl/ to prove
define release_model
	@mkdir -p $(@D)
	@tclsh scripts/release_proof.tcl $(@D) $(1)
	@$(YOSYS) -q -l $(@D)/proof.log $(@D)/proof.ys > /dev/null 2>&1 \
	  || { grep -m 5 ERROR $(@D)/proof.log; exit 1; }
endef

$(RELEASE_WORK)/lane/proof.aig: $(RELEASE_INPUTS)
	$(call release_model,.)

$(RELEASE_WORK)/fault/copy/patched: $(RELEASE_FAULT) $(TOP_RTL_ALL) $(HEADERS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -R rtl $(@D)/rtl
	@patch -d $(@D) -p1 -s < $(RELEASE_FAULT)
	@touch $@

$(RELEASE_WORK)/fault/proof.aig: $(RELEASE_INPUTS) $(RELEASE_WORK)/fault/copy/patched
	$(call release_model,$(@D)/copy)

# The rule's invariant holds from one cycle to the next, so induction
# decides the rule. The base case checks the first two cycles from reset,
# with the assumptions first shown to be satisfiable, and the step assumes
# the assertion in one cycle and checks it in the next. Unless both pass,
# the reachability step above looks for a trace for up to an hour. On its
# own, that step did not converge within the hour with the 16-item queue.
YOSYS_SMTBMC          ?= yosys-smtbmc
RELEASE_DEPTH         := 2
RELEASE_STEP_SECONDS  ?= 600
RELEASE_SECONDS       ?= 3600
$(RELEASE_WORK)/%/verdict.txt: MUTANT_SECONDS = $(RELEASE_SECONDS)

$(RELEASE_WORK)/%/verdict.txt: $(RELEASE_WORK)/%/proof.aig
	@start=$$(date +%s); \
	  for step in base induction; do \
	    case $$step in base) options="--presat";; induction) options="-i";; esac; \
	    timeout $(RELEASE_STEP_SECONDS) $(YOSYS_SMTBMC) -s yices --noprogress $$options -t $(RELEASE_DEPTH) \
	      $(@D)/proof.smt2 > $(@D)/$$step.log 2>&1 || true; \
	  done; \
	  if grep -q "Status: PASSED" $(@D)/base.log && grep -q "Status: PASSED" $(@D)/induction.log; then \
	    echo "proved after $$(( $$(date +%s) - start )) s, by induction" > $@; \
	  else \
	    $(model_run); \
	  fi
	@echo "release rule, $*: $$(cat $@), logs in $(@D)"

.PHONY: check-release-rule check-release-fault
check-release-rule: $(RELEASE_WORK)/lane/verdict.txt
	@grep -q "^proved " $< || { echo "FAIL  release rule not proved"; exit 1; }
	@echo "release rule proved on the lane"

# Every assertion must report, so the run goes on past the first.
check-release-fault: $(RELEASE_WORK)/fault/verdict.txt $(RELEASE_WORK)/fault/copy/patched
	@failed=0; grep -q "^differs " $< || { echo "FAIL  release rule holds with the fault"; failed=1; }; \
	  copy=$(RELEASE_WORK)/fault/copy; log=$(RELEASE_WORK)/fault/workload.log; status=0; \
	  $(call sim_command,$(BENCH_TOP),$$copy/rtl,$(BENCH_LIBRARIES),$(RELEASE_WORK)/fault/cache) \
	    $(patsubst rtl/%,$$copy/rtl/%,$(BENCH_SOURCES)) +test=workload +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "FAIL  workload passed with the fault, log $$log"; failed=1; }; \
	  for name in $(RELEASE_ASSERTIONS); do \
	    grep -q -F "$$name" $$log || { echo "FAIL  $$name did not fire, log $$log"; failed=1; continue; }; \
	    echo "fired  $$(grep -m 1 -B 1 -F "$$name" $$log | tr -s ' \n' ' ')"; \
	  done; \
	  test $$failed -eq 0 && echo "release fault caught: proof differs, and every assertion fired"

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
FLAT_TOP_SPEF_SLOW    ?= $(TOP_PNR)/9_eco.slow.spef
FLAT_TOP_SPEF_FAST    ?= $(TOP_PNR)/9_eco.fast.spef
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
# all four instances, at the slow corner of the specification and at the
# typical corner. The activity comes from the testbench's power runs on
# that netlist, between the FIGURE markers that each run prints. The
# markers are read from the same run on the RTL first, and the netlist run
# must print them at the same times. One netlist run serves every corner.
POWER_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
POWER_TOP_NETLIST  ?= $(FLAT_TOP_NETLIST)
POWER_PARASITICS   ?= extracted
POWER_WORK         ?= $(CHECKS_WORK)/power
POWER_WINDOWS      := $(CHECKS_WORK)/power_windows
POWER_CELLS         = $(filter $(CHECKS_WORK)/cells/%,$(CHECK_MODELS))
POWER_MACROS        = $(filter-out $(CHECKS_WORK)/cells/%,$(CHECK_MODELS))
POWER_DUT          := dut
POWER_CORNERS      ?= slow typical

# Liberty corner and parasitics of each corner
POWER_LIB_slow             := slow_1p08V_125C
POWER_LIB_typical          := typ_1p20V_25C
POWER_LANE_SPEF_slow       ?= $(LANE_HANDOFF)/quinoa_lane.slow_1p08V_125C.spef
POWER_LANE_SPEF_typical    ?= $(LANE_HANDOFF)/quinoa_lane.typ_1p20V_25C.spef
POWER_TOP_SPEF_slow        ?= $(TOP_PNR)/9_eco.slow.spef
POWER_TOP_SPEF_typical     ?= $(TOP_PNR)/9_eco.nominal.spef

# A window named after a part of a run, with the run that holds it
POWER_RUN_alternating := correlated
power_run = $(or $(POWER_RUN_$(1)),$(1))

# --------------------------------------------------------------------------
# Windows from the RTL
# --------------------------------------------------------------------------

$(POWER_WINDOWS)/inputs.md5: FORCE
	$(call stamp_inputs,$(BENCH_SOURCES) $(HEADERS) $(BENCH_LIBRARIES) $(shell find $(BENCH_DATA) -type f | sort),$(SIM_VERSION) $(BENCH_PERIOD))

# Start and end of a run's window in ps
$(POWER_WINDOWS)/%.window: $(POWER_WINDOWS)/inputs.md5
	@status=0; $(call sim_command,$(BENCH_TOP),$(TOP_INCLUDE),$(BENCH_LIBRARIES),$(@D)/cache_$*) \
	  $(BENCH_SOURCES) +test=$(call power_run,$*) +period_ns=$(BENCH_PERIOD) < /dev/null > $(@D)/$*.log 2>&1 || status=$$?; \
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
$(POWER_WORK)/activity/%/activity.saif: $(POWER_WINDOWS)/%.window $(CHECK_MODELS) $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST)
	@mkdir -p $(@D)
	@read start end < $<; stop=$$((end + 100)); echo "idle power: $* run on the netlist from $$start to $$end ps"; \
	  begin=$$(date +%s); status=0; \
	  $(call activity_sim,$(BENCH_TOP),$(POWER_MACROS),$(@D)/cache,$@.part,$(BENCH_TOP).$(POWER_DUT),$$start,$$stop,$(@D)/status.txt) \
	    $(POWER_CELLS) $(POWER_LANE_NETLIST) $(POWER_TOP_NETLIST) $(BENCH_FILES) +test=$(call power_run,$*) \
	    +period_ns=$(BENCH_PERIOD) \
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

POWER_INPUTS = scripts/idle_power.tcl $(TOP_SDC)

# $(1) corner
define power_session
	@mkdir -p $(@D)
	@POWER_STEP=power POWER_CORNER=$(POWER_LIB_$(1)) POWER_WORK=$(@D) POWER_LANE_NETLIST=$(POWER_LANE_NETLIST) \
	  POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_LANE_SPEF=$(POWER_LANE_SPEF_$(1)) POWER_TOP_SPEF=$(POWER_TOP_SPEF_$(1)) \
	  POWER_SDC=$(TOP_SDC) POWER_SRAM_LIBS=$(LANE_KIT) POWER_SAIF=$< POWER_SCOPE=$(BENCH_TOP)/$(POWER_DUT) \
	  POWER_PARASITICS=$(POWER_PARASITICS) \
	  $(STA) -exit scripts/idle_power.tcl < /dev/null > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; rm -f $@; exit 1; }
	@grep -E "^(idle power|activity|power):" $(@D)/power.log | sed 's|^|$(1) $*: |'
endef

$(POWER_WORK)/slow/%/power.txt: $(POWER_WORK)/activity/%/activity.saif $(POWER_INPUTS) \
                                $(POWER_LANE_SPEF_slow) $(POWER_TOP_SPEF_slow) $(FLAT_SRAM)_$(POWER_LIB_slow).lib
	$(call power_session,slow)

$(POWER_WORK)/typical/%/power.txt: $(POWER_WORK)/activity/%/activity.saif $(POWER_INPUTS) \
                                   $(POWER_LANE_SPEF_typical) $(POWER_TOP_SPEF_typical) $(FLAT_SRAM)_$(POWER_LIB_typical).lib
	$(call power_session,typical)

# Idle against the workload at every corner, each judged on its own
.PHONY: check-idle-power check-idle-power-placed
check-idle-power: $(foreach corner,$(POWER_CORNERS),$(POWER_WORK)/$(corner)/idle/power.txt $(POWER_WORK)/$(corner)/workload/power.txt)
	@failed=0; for corner in $(POWER_CORNERS); do \
	  POWER_STEP=compare POWER_WORK=$(POWER_WORK)/$$corner POWER_PARASITICS=$(POWER_PARASITICS) POWER_CORNER=$$corner \
	    tclsh scripts/idle_power.tcl > $(POWER_WORK)/$$corner/compare.log 2>&1 || failed=1; \
	  cat $(POWER_WORK)/$$corner/compare.log; \
	  grep -q "^idle power check passed" $(POWER_WORK)/$$corner/compare.log || failed=1; \
	done; test $$failed -eq 0

# --------------------------------------------------------------------------
# Peak drop
# --------------------------------------------------------------------------

# Sign-off solves the static drop of each level on the activity of one run
# at one corner. Its own runs take the workload, which the specification
# names as the peak, at the slow corner. Every other corner and run of
# PEAK_DROP_RUNS is solved by the power and drop checks of sign-off alone,
# into a folder of its own under PEAK_SIGNOFF. The lane's run comes first.
# The top's run then counts each lane with the larger of that run's power
# and the largest lane instance's in the power check, written as
# power.macro_mw into lane_power.toml, so the power check's figures of the
# corner and run must be made first (check-idle-power, power-traffic).
PEAK_SIGNOFF    ?= build/signoff/power
PEAK_OWN        ?= build/signoff
PEAK_OWN_CORNER := slow
PEAK_DROP_RUNS  ?= workload rate
PEAK_RUNS       := workload rate alternating
PEAK_JOBS       ?= 4
PEAK_VARIANTS    = $(filter-out $(PEAK_OWN_CORNER)_workload,\
                     $(foreach corner,$(POWER_CORNERS),$(foreach run,$(PEAK_DROP_RUNS),$(corner)_$(run))))

# The traffic runs beyond the workload, at every corner
.PHONY: power-traffic peak-signoff
power-traffic: $(foreach corner,$(POWER_CORNERS),$(foreach run,$(filter-out workload,$(PEAK_RUNS)),$(POWER_WORK)/$(corner)/$(run)/power.txt))

peak-signoff: $(addprefix peak-signoff-,$(PEAK_VARIANTS))

# $(1) folder, $(2) level, $(3) corner and run, $(4) more options
define peak_run
	start=$$(date +%s); status=0; \
	  signoff run signoff/$(2).toml --only power,ir -j $(PEAK_JOBS) $(3) $(4) --out $(1)/$(2) \
	    < /dev/null > $(1)/$(2).log 2>&1 || status=$$?; \
	  echo "peak drop: $(2) in $(1), exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E "^(PASS|FAIL|SIGNOFF) " $(1)/$(2).log || tail -n 5 $(1)/$(2).log; \
	  test $$status -eq 0
endef

# One corner and run, such as peak-signoff-typical_rate
peak-signoff-%:
	@mkdir -p $(PEAK_SIGNOFF)/$*
	@$(call peak_run,$(PEAK_SIGNOFF)/$*,quinoa_lane,-D power_corner=$(word 1,$(subst _, ,$*)) -D power_run=$(word 2,$(subst _, ,$*)))
	@python3 scripts/lane_power.py $(PEAK_SIGNOFF)/$*/quinoa_lane/report.json \
	  $(POWER_WORK)/$(word 1,$(subst _, ,$*))/$(word 2,$(subst _, ,$*))/power.txt $(PEAK_SIGNOFF)/$*/lane_power.toml
	@$(call peak_run,$(PEAK_SIGNOFF)/$*,quinoa_mbe,-D power_corner=$(word 1,$(subst _, ,$*)) -D power_run=$(word 2,$(subst _, ,$*)),\
	  -D lane_power=$(PEAK_SIGNOFF)/$*/lane_power.toml)

# Both corners' drops on the peak runs, judged at 1.25 times each run's
# own power
.PHONY: check-peak-power
check-peak-power: $(foreach corner,$(POWER_CORNERS),$(foreach run,$(PEAK_RUNS),$(POWER_WORK)/$(corner)/$(run)/power.txt)) \
                  scripts/peak_power.py scripts/ir_summary.py
	@status=0; python3 scripts/peak_power.py --signoff $(PEAK_SIGNOFF) --own $(PEAK_OWN) --own-corner $(PEAK_OWN_CORNER) \
	  --checks $(CHECKS_WORK) --corners "$(POWER_CORNERS)" --drop-runs "$(PEAK_DROP_RUNS)" \
	  > $(POWER_WORK)/peak.log 2>&1 || status=$$?; \
	  cat $(POWER_WORK)/peak.log; \
	  test $$status -eq 0 && grep -q "^peak power check passed" $(POWER_WORK)/peak.log

# --------------------------------------------------------------------------
# Hand-off SDC against sign-off
# --------------------------------------------------------------------------

# Each level's hand-off netlist, SPEF and SDC of each mode and corner are
# read by OpenSTA from an empty environment, so that the sign-off command
# and its clock arrival procedures are out of reach, with the Liberty of
# sign-off's own run. Every port slack of that run, and the worst slack of
# every path group (check and capturing clock, internal paths included),
# must come out within 5 ps. The check reads the sign-off reports, so it
# runs after them. The top's run reads the lane through its hand-off
# views. HANDOFF_SDC_LANE and HANDOFF_SDC_TOP may point the check at
# other hand-off folders.
HANDOFF_SDC_WORK     ?= $(CHECKS_WORK)/handoff_sdc
HANDOFF_SDC_LANE     ?= $(LANE_HANDOFF)
HANDOFF_SDC_TOP      ?= $(TOP_HANDOFF)
HANDOFF_SDC_LANE_RUN ?= build/signoff/quinoa_lane
HANDOFF_SDC_TOP_RUN  ?= build/signoff/quinoa_mbe
HANDOFF_SDC_VIEWS    ?= $(LANE_HANDOFF)
HANDOFF_STA          := $(shell command -v sta)

.PHONY: check-handoff-sdc
check-handoff-sdc: scripts/check_handoff_sdc.tcl scripts/check_handoff_sdc_session.tcl
	@test -n "$(HANDOFF_STA)" || { echo "hand-off sdc: sta not found"; exit 1; }
	@mkdir -p $(HANDOFF_SDC_WORK)
	@status=0; tclsh scripts/check_handoff_sdc.tcl $(HANDOFF_SDC_WORK) sta $(HANDOFF_STA) \
	  cells $(FLOW_HOME)/platforms/ihp-sg13g2/lib sram $(LANE_SRAM) \
	  lane "$(HANDOFF_SDC_LANE) $(HANDOFF_SDC_LANE_RUN)" top "$(HANDOFF_SDC_TOP) $(HANDOFF_SDC_TOP_RUN)" \
	  lane_views $(HANDOFF_SDC_VIEWS) > $(HANDOFF_SDC_WORK)/check.log 2>&1 || status=$$?; \
	  cat $(HANDOFF_SDC_WORK)/check.log; \
	  test $$status -eq 0 && grep -q "^hand-off sdc check passed" $(HANDOFF_SDC_WORK)/check.log

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

# The worst setup and hold path of each level and mode, with its largest
# stages, and the pin of the worst slew, from sign-off's reports, for the
# run record
PATH_EXCERPTS := $(CHECKS_WORK)/paths.txt

.PHONY: path-excerpts
path-excerpts: scripts/path_excerpts.py
	@mkdir -p $(CHECKS_WORK)
	@python3 scripts/path_excerpts.py $(HANDOFF_SDC_LANE_RUN) $(HANDOFF_SDC_TOP_RUN) > $(PATH_EXCERPTS)
	@cat $(PATH_EXCERPTS)

# --------------------------------------------------------------------------
# Trial on the placed netlists
# --------------------------------------------------------------------------

# The placed netlists have no clock tree, so the clock's own power is left
# out and the figures are estimates. Wires are estimated from placement.
check-idle-power-placed: $(FLAT_PLACED)/quinoa_lane.spef $(FLAT_PLACED)/quinoa_mbe.spef
	@$(MAKE) --no-print-directory check-idle-power POWER_WORK=$(CHECKS_WORK)/power_placed POWER_PARASITICS=estimated \
	  POWER_CORNERS=typical POWER_LANE_NETLIST=$(LANE_PNR)/6_dplace.v POWER_TOP_NETLIST=$(TOP_PNR)/6_dplace.v \
	  POWER_LANE_SPEF_typical=$(FLAT_PLACED)/quinoa_lane.spef POWER_TOP_SPEF_typical=$(FLAT_PLACED)/quinoa_mbe.spef

# ==========================================================================
# Layout against a release
# ==========================================================================

# Release 1.1.1 (commit e7cd722) kept release 1.1's netlists and layouts:
# the synthesized netlists, the final DEFs without their headers and the
# filled GDS files equal the digests of run 28's build. Later RTL has new
# layouts, so make signoff no longer runs the check.
RELEASE_DIGEST ?= runs/release_1_1.digest

.PHONY: check-release-layout
check-release-layout: scripts/layout_digest.py $(RELEASE_DIGEST)
	@mkdir -p $(CHECKS_WORK)
	@python3 scripts/layout_digest.py check $(RELEASE_DIGEST) > $(CHECKS_WORK)/release_layout.log 2>&1 || true
	@cat $(CHECKS_WORK)/release_layout.log
	@grep -q "^layout digest check passed" $(CHECKS_WORK)/release_layout.log

# ==========================================================================
# SRAM model against the kit's
# ==========================================================================

# tb/sram_compare.sv takes the macro's name and runs the project's model
# and the kit's side by side in the top's testbench. Both models are
# renamed into the work folder, the kit's from the PDK at every run, and
# the kit's is run in its functional view and in its timing view.
SRAM_COMPARE_WORK      := $(CHECKS_WORK)/sram_compare
SRAM_COMPARE_MACROS    := 16
SRAM_MACRO             := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_KIT_VERILOG       := $(KIT)/sg13g2_sram/verilog
SRAM_COMPARE_MODELS     = tb/sram_compare.sv $(SRAM_COMPARE_WORK)/models/project_sram.sv \
                          $(SRAM_COMPARE_WORK)/models/kit_sram.v \
                          $(SRAM_KIT_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_COMPARE_LIBRARIES  = $(abspath $(filter-out tb/sram_model.sv,$(BENCH_LIBRARIES)) $(SRAM_COMPARE_MODELS))

# $(1) model, $(2) new module name
define sram_rename
	@mkdir -p $(@D)
	@sed 's/^module $(SRAM_MACRO)\b/module $(2)/' $(1) > $@.part
	@test "$$(grep -c '^module ' $@.part)" = 1 && grep -q '^module $(2) ' $@.part \
	  || { echo "sram model: $(1) holds no single module $(SRAM_MACRO)"; exit 1; }
	@mv $@.part $@
endef

$(SRAM_COMPARE_WORK)/models/project_sram.sv: tb/sram_model.sv
	$(call sram_rename,$<,project_sram)

$(SRAM_COMPARE_WORK)/models/kit_sram.v: $(SRAM_KIT_VERILOG)/$(SRAM_MACRO).v
	$(call sram_rename,$<,kit_sram)

# The bist run of the design file expects lane 0 to fail, which only the
# project's model can bring about. The fault-free runs read the cases
# through a folder in which every SRAM test of that run expects no failing
# lane, so that the testbench goes on to its end.
SRAM_CLEAN_CASES := $(SRAM_COMPARE_WORK)/clean/tests/cases

$(SRAM_CLEAN_CASES)/bist.script.hex: tests/cases/bist.script.hex
	@mkdir -p $(@D) $(SRAM_COMPARE_WORK)/original/tests
	@ln -sfn $(abspath tests/cases) $(SRAM_COMPARE_WORK)/original/tests/cases
	@for file in $(abspath $(wildcard tests/cases/*)); do ln -sfn $$file $(@D)/; done
	@rm -f $@
	@sed -E 's/^(11[0-9a-f]{4})[0-9a-f]/\10/' $< > $@.part
	@mv $@.part $@

# One line a run: name, view of the kit's model, expectation, faulty
# instance and plusargs. The fault's pattern gains a level, because the
# project's model sits one level below the macro's name here.
$(SRAM_COMPARE_WORK)/runs.txt: $(TOP_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	  runs = [run.split() for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	  find = lambda name: [run for run in runs if "+test=" + name in run]; \
	  workload, bist = find("workload"), find("bist"); \
	  len(workload) == 1 and len(bist) == 1 or sys.exit("sram model: no single workload and bist run"); \
	  faults = [word for word in bist[0] if word.startswith("+sram_fault=")]; \
	  len(faults) == 1 or sys.exit("sram model: the bist run holds no single fault"); \
	  clean = [word for word in bist[0] if word not in faults]; \
	  [print(name + "_" + view, view, "clean -", " ".join(words)) \
	   for view in ("functional", "timing") for name, words in (("workload", workload[0]), ("bist", clean))]; \
	  print("bist_fault functional fault", faults[0].split(":", 4)[4], " ".join(clean + [faults[0] + ".*"]))' \
	  $< > $@.part
	@mv $@.part $@

.PHONY: check-sram-model
check-sram-model: $(SRAM_COMPARE_WORK)/runs.txt $(SRAM_COMPARE_MODELS) $(SRAM_CLEAN_CASES)/bist.script.hex \
                  scripts/check_sram_model.tcl
	@set -f; failed=0; while read -r name view expect instance plusargs; do \
	  folder=clean; defines="$(call sim_defines,FUNCTIONAL)"; \
	  if [ "$$expect" = fault ]; then folder=original; fi; \
	  if [ "$$view" = timing ]; then defines=; fi; \
	  log=$(abspath $(SRAM_COMPARE_WORK))/$$name.log; status=0; start=$$(date +%s); \
	  ( cd $(SRAM_COMPARE_WORK)/$$folder && \
	    $(call sim_command,$(BENCH_TOP),$(abspath $(TOP_INCLUDE)),$(SRAM_COMPARE_LIBRARIES),$(abspath $(SRAM_COMPARE_WORK))/cache_$$view) \
	      $(abspath $(BENCH_SOURCES)) $$plusargs +period_ns=$(BENCH_PERIOD) $$defines ) < /dev/null > $$log 2>&1 || status=$$?; \
	  echo "sram model: $$name, kit's $$view view, exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  tclsh scripts/check_sram_model.tcl $$log $$status $$expect $(SRAM_COMPARE_MACROS) \
	    $(SRAM_COMPARE_WORK)/$$name.table "$$instance" | sed "s/^/$$name: /" || failed=1; \
	done < $<; test $$failed -eq 0
	@echo "sram model check passed: every run as expected"

# ==========================================================================
# Timing with fill
# ==========================================================================

# Sign-off extracts from the DEF, which holds no fill. Each level is
# extracted here with and without the fill boxes of its filled GDS, and
# timed at both corners from its final DEF. The top reads lane views
# written from the lane's own extraction of the same state.
FILL_WORK     ?= $(CHECKS_WORK)/fill_timing
FILL_LANE_GDS ?= $(LANE_PNR)/quinoa_lane.filled.gds
FILL_TOP_GDS  ?= $(TOP_PNR)/quinoa_mbe.filled.gds
FILL_LANE_DEF ?= $(LANE_PNR)/10_finish.def
FILL_TOP_DEF  ?= $(TOP_PNR)/10_finish.def
FILL_LANE_LEF ?= $(LANE_HANDOFF)/quinoa_lane.lef
FILL_LEVELS   ?= quinoa_lane quinoa_mbe
FILL_INPUTS    = scripts/fill_timing.tcl flow/common/corners.tcl
FILL_LANE_IN   = $(FILL_INPUTS) $(FILL_LANE_DEF) $(LANE_SDC) $(LANE_CORNER_SRAMS)
FILL_TOP_IN    = $(FILL_INPUTS) $(FILL_TOP_DEF) $(FILL_LANE_LEF) $(TOP_SDC)

# $(1) step, $(2) level, $(3) state, $(4) corner, $(5) DEF, $(6) log
define fill_session
	@mkdir -p $(FILL_WORK)
	@FILL_STEP=$(1) FILL_WORK=$(FILL_WORK) FILL_LEVEL=$(2) FILL_STATE=$(3) FILL_CORNER=$(4) FILL_DEF=$(5) \
	  FILL_BOXES=$(FILL_WORK)/$(2).boxes LANE_ABSTRACT=$(FILL_LANE_LEF) LANE_KIT=$(LANE_KIT) \
	  $(OPENROAD) -exit scripts/fill_timing.tcl < /dev/null > $(6) 2>&1 || { tail -n 20 $(6); exit 1; }
	@grep -E "^(fill|extraction|timing)" $(6) || true
endef

# --------------------------------------------------------------------------
# Fill boxes
# --------------------------------------------------------------------------

$(FILL_WORK)/quinoa_lane.boxes: $(FILL_LANE_GDS) scripts/fill_boxes.py
	@mkdir -p $(@D)
	@klayout -b -r scripts/fill_boxes.py -rd gds_file=$< -rd top=quinoa_lane -rd boxes_file=$@.part \
	  > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@.part; exit 1; }
	@grep "boxes in" $@.log
	@mv $@.part $@

$(FILL_WORK)/quinoa_mbe.boxes: $(FILL_TOP_GDS) scripts/fill_boxes.py
	@mkdir -p $(@D)
	@klayout -b -r scripts/fill_boxes.py -rd gds_file=$< -rd top=quinoa_mbe -rd boxes_file=$@.part \
	  > $@.log 2>&1 || { tail -n 20 $@.log; rm -f $@.part; exit 1; }
	@grep "boxes in" $@.log
	@mv $@.part $@

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

$(FILL_WORK)/quinoa_lane.bare.wire: $(FILL_LANE_IN)
	$(call fill_session,extract,quinoa_lane,bare,,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.bare.extract.log)

$(FILL_WORK)/quinoa_lane.filled.wire: $(FILL_LANE_IN) $(FILL_WORK)/quinoa_lane.boxes
	$(call fill_session,extract,quinoa_lane,filled,,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.filled.extract.log)

$(FILL_WORK)/quinoa_mbe.bare.wire: $(FILL_TOP_IN)
	$(call fill_session,extract,quinoa_mbe,bare,,$(FILL_TOP_DEF),$(FILL_WORK)/quinoa_mbe.bare.extract.log)

$(FILL_WORK)/quinoa_mbe.filled.wire: $(FILL_TOP_IN) $(FILL_WORK)/quinoa_mbe.boxes
	$(call fill_session,extract,quinoa_mbe,filled,,$(FILL_TOP_DEF),$(FILL_WORK)/quinoa_mbe.filled.extract.log)

# --------------------------------------------------------------------------
# Lane views and corner sessions
# --------------------------------------------------------------------------

$(FILL_WORK)/quinoa_lane.%.slow_1p08V_125C.lib: $(FILL_WORK)/quinoa_lane.%.wire
	$(call fill_session,view,quinoa_lane,$*,slow,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.$*.slow.view.log)

$(FILL_WORK)/quinoa_lane.%.fast_1p32V_m40C.lib: $(FILL_WORK)/quinoa_lane.%.wire
	$(call fill_session,view,quinoa_lane,$*,fast,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.$*.fast.view.log)

$(FILL_WORK)/quinoa_lane.%.slow.result: $(FILL_WORK)/quinoa_lane.%.wire
	$(call fill_session,time,quinoa_lane,$*,slow,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.$*.slow.time.log)

$(FILL_WORK)/quinoa_lane.%.fast.result: $(FILL_WORK)/quinoa_lane.%.wire
	$(call fill_session,time,quinoa_lane,$*,fast,$(FILL_LANE_DEF),$(FILL_WORK)/quinoa_lane.$*.fast.time.log)

$(FILL_WORK)/quinoa_mbe.%.slow.result: $(FILL_WORK)/quinoa_mbe.%.wire $(FILL_WORK)/quinoa_lane.%.slow_1p08V_125C.lib
	$(call fill_session,time,quinoa_mbe,$*,slow,$(FILL_TOP_DEF),$(FILL_WORK)/quinoa_mbe.$*.slow.time.log)

$(FILL_WORK)/quinoa_mbe.%.fast.result: $(FILL_WORK)/quinoa_mbe.%.wire $(FILL_WORK)/quinoa_lane.%.fast_1p32V_m40C.lib
	$(call fill_session,time,quinoa_mbe,$*,fast,$(FILL_TOP_DEF),$(FILL_WORK)/quinoa_mbe.$*.fast.time.log)

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

FILL_RESULTS = $(foreach level,$(FILL_LEVELS),$(foreach state,bare filled,$(foreach corner,slow fast,\
                 $(FILL_WORK)/$(level).$(state).$(corner).result)))

.PHONY: check-fill-timing check-fill-timing-lane
check-fill-timing: $(FILL_RESULTS)
	@FILL_STEP=compare FILL_WORK=$(FILL_WORK) FILL_LEVELS="$(FILL_LEVELS)" \
	  tclsh scripts/fill_timing.tcl > $(FILL_WORK)/compare.log 2>&1; status=$$?; \
	  cat $(FILL_WORK)/compare.log; \
	  test $$status -eq 0 && grep -q "^fill timing check passed" $(FILL_WORK)/compare.log

check-fill-timing-lane:
	@$(MAKE) --no-print-directory check-fill-timing FILL_LEVELS=quinoa_lane

# ==========================================================================
# Metal5 across the lane edge
# ==========================================================================

# The top's Metal5 over and beside the lanes against the lanes' own Metal5
# in the merged GDS, which sign-off reads with the lanes left out.
METAL5_GDS ?= $(TOP_PNR)/quinoa_mbe.filled.gds

.PHONY: check-lane-metal5
check-lane-metal5: $(METAL5_GDS) scripts/check_lane_metal5.py
	@mkdir -p $(CHECKS_WORK)/lane_metal5
	@start=$$(date +%s); status=0; \
	  klayout -b -r scripts/check_lane_metal5.py -rd gds_file=$(METAL5_GDS) -rd top=quinoa_mbe -rd lane=quinoa_lane \
	    < /dev/null > $(CHECKS_WORK)/lane_metal5/check.log 2>&1 || status=$$?; \
	  grep -E "^(pass|FAIL|lane metal5)" $(CHECKS_WORK)/lane_metal5/check.log || tail -n 20 $(CHECKS_WORK)/lane_metal5/check.log; \
	  echo "lane metal5: exit $$status after $$(( $$(date +%s) - start )) s, log $(CHECKS_WORK)/lane_metal5/check.log"; \
	  test $$status -eq 0 && grep -q "^lane metal5 check passed" $(CHECKS_WORK)/lane_metal5/check.log

# ==========================================================================
# Antennas on the final GDS
# ==========================================================================

# The kit's antenna deck takes a net as protected when any diode is on it,
# even one that only a higher metal joins, and the router's own check does
# not see the gates behind a lane's pins. A copy of the deck is made at run
# time in which each layer counts only while no diode is yet joined below
# it, and the flag that exempts a whole net is cleared.
ANTENNA_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK     ?= $(CHECKS_WORK)/antenna
ANTENNA_DECK     := $(ANTENNA_WORK)/strict.drc
ANTENNA_TOP_GDS  ?= $(TOP_PNR)/quinoa_mbe.filled.gds
ANTENNA_LANE_GDS ?= $(LANE_PNR)/quinoa_lane.filled.gds

# The deck reads its rule values from a copy of the kit's table whose ratio
# limits are 10% lower, 180 for Ant.b and 18 for Ant.d. A net that the
# router leaves just under the kit's limit then fails here, before a small
# change of routing takes it over.
ANTENNA_MARGIN    ?= 10
ANTENNA_KIT_RULES := $(ANTENNA_DECKS)/sg13g2_tech_default.json
ANTENNA_LIMITS    := $(ANTENNA_WORK)/limits.json

$(ANTENNA_LIMITS): $(ANTENNA_KIT_RULES) scripts/antenna_limits.py FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; python3 scripts/antenna_limits.py $< $(ANTENNA_MARGIN) $$new > /dev/null; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.part
	@grep -q "\"d\" => diode, var =>" $@.part && grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.part \
	  && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.part && ! grep -q "area(d) > 0.16 ? 1 : 0" $@.part \
	  || { echo "antenna: the kit's deck no longer takes the changes, see $@.part"; exit 1; }
	@mv $@.part $@

# The deck reads the GDS at its start and takes up to an hour, so a GDS
# written again meanwhile fails the run rather than leave a report older
# than its input.
# $(1) level, $(2) GDS
define antenna_run
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/run.lyrdb
	@touch $(@D)/started
	@echo "antenna: $(1) from $(2)"
	@start=$$(date +%s); status=0; \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(1) -rd report=$(abspath $(@D))/run.lyrdb \
	    -rd drc_json_default=$(abspath $(ANTENNA_LIMITS)) -rd threads=4 -rd log=$(abspath $(@D))/deck.log \
	    < /dev/null > $(@D)/run.log 2>&1 || status=$$?; \
	  echo "antenna: $(1) deck exit $$status after $$(( $$(date +%s) - start )) s, log $(@D)/run.log"; \
	  test $$status -eq 0 || { tail -n 20 $(@D)/run.log; exit 1; }
	@test ! $(2) -nt $(@D)/started || { echo "antenna: $(2) was written again during the run"; exit 1; }
	@mv $(@D)/run.lyrdb $@
endef

$(ANTENNA_WORK)/quinoa_mbe/antenna.lyrdb: $(ANTENNA_TOP_GDS) $(ANTENNA_DECK) $(ANTENNA_LIMITS)
	$(call antenna_run,quinoa_mbe,$<)

$(ANTENNA_WORK)/quinoa_lane/antenna.lyrdb: $(ANTENNA_LANE_GDS) $(ANTENNA_DECK) $(ANTENNA_LIMITS)
	$(call antenna_run,quinoa_lane,$<)

# $(1) level
define antenna_verdict
	@python3 scripts/check_antennas.py $(ANTENNA_WORK)/$(1)/antenna.lyrdb $(1) $(ANTENNA_LIMITS) \
	  > $(ANTENNA_WORK)/$(1)/check.log 2>&1; status=$$?; \
	  cat $(ANTENNA_WORK)/$(1)/check.log; \
	  test $$status -eq 0 && grep -q "^antenna check passed" $(ANTENNA_WORK)/$(1)/check.log
endef

.PHONY: check-antennas check-antennas-top check-antennas-lane
check-antennas-top: $(ANTENNA_WORK)/quinoa_mbe/antenna.lyrdb scripts/check_antennas.py
	$(call antenna_verdict,quinoa_mbe)

check-antennas-lane: $(ANTENNA_WORK)/quinoa_lane/antenna.lyrdb scripts/check_antennas.py
	$(call antenna_verdict,quinoa_lane)

check-antennas: check-antennas-lane check-antennas-top

# ==========================================================================
# Sign-off
# ==========================================================================

# Every level is built to GDS from the checkout, the lane first, and the
# top then reads the routed lane's own views. The project's own checks and
# the sign-off command of each level all run, with the scan shift on the
# final netlists, and the target fails at the end if any of them did, so
# that one run lists every open item. The sign-off runs go in the
# background, lane first, while the own checks run, and each run's output
# is kept in its log and its verdict lines printed at the end. The power
# check and the drop solves of the other corners and runs go in the
# background too. The peak power and hand-off checks and the path excerpts
# read the sign-off reports, so they run last.
SIGNOFF_CHECKS := check-scan-shift check-reset-x check-staging-reset check-staging-fault check-extraction \
                  check-flat-timing check-fill-timing check-sram-model check-lane-floorplan check-top-floorplan \
                  check-lane-spares check-lane-decap check-top-spares check-top-decap check-handoff check-lane-metal5 \
                  check-full-window-rate check-full-window-rate-fault
# The antenna check takes most of an hour at the top, the mutant proofs
# about ten minutes and the release rule's proofs about five, so they run
# beside the others.
SIGNOFF_SLOW_CHECKS := check-antennas check-mutant-proofs check-release-rule check-release-fault
# The power of every run at both corners and the drop solves that read it,
# about two hours, beside sign-off. Each goes on past a failed solve, so
# that one run gives every corner's figures.
SIGNOFF_POWER := check-idle-power power-traffic peak-signoff
SIGNOFF_LEVELS := quinoa_lane quinoa_mbe
SIGNOFF_FLAGS  ?= --record
SIGNOFF_VIEWS   = LANE_ABSTRACT=$(LANE_HANDOFF)/quinoa_lane.lef TOP_LANE_VIEWS=$(LANE_HANDOFF) \
                  SCAN_LANE_NETLIST=$(FLAT_LANE_NETLIST) SCAN_TOP_NETLIST=$(FLAT_TOP_NETLIST)

# The sign-off command has a line of its own, so that make -n prints it
# and never runs it.
SIGNOFF_FAILED := $(CHECKS_WORK)/signoff.failed
SIGNOFF_LOGS   := $(CHECKS_WORK)/signoff

.PHONY: signoff
signoff:
	$(MAKE) lane-finish
	$(MAKE) lane-handoff
	$(MAKE) top-finish top-gds top-handoff $(SIGNOFF_VIEWS)
	@mkdir -p $(CHECKS_WORK) $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_FAILED)
	@rm -f $(SIGNOFF_LOGS)/runs.done $(SIGNOFF_LOGS)/power.done
	@( for target in $(SIGNOFF_POWER); do \
	    $(MAKE) --no-print-directory -k $$target $(SIGNOFF_VIEWS) || echo "$$target" >> $(SIGNOFF_FAILED); \
	  done > $(SIGNOFF_LOGS)/power.log 2>&1; touch $(SIGNOFF_LOGS)/power.done ) < /dev/null > /dev/null 2>&1 &
	@( for level in $(SIGNOFF_LEVELS); do \
	    start=$$(date +%s); \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 \
	      || echo "signoff:$$level" >> $(SIGNOFF_FAILED); \
	    echo "sign-off of $$level took $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_LOGS)/$$level.log; \
	  done; touch $(SIGNOFF_LOGS)/runs.done ) < /dev/null > /dev/null 2>&1 &
	@begin=$$(date +%s); \
	  ( for check in $(SIGNOFF_SLOW_CHECKS); do \
	      $(MAKE) --no-print-directory $$check $(SIGNOFF_VIEWS) || echo "$$check" >> $(SIGNOFF_FAILED); \
	    done ) & slow=$$!; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_VIEWS) || echo "$$check" >> $(SIGNOFF_FAILED); \
	  done; wait $$slow; echo "own checks took $$(( $$(date +%s) - begin )) s"
	@while [ ! -e $(SIGNOFF_LOGS)/runs.done ] || [ ! -e $(SIGNOFF_LOGS)/power.done ]; do sleep 30; done
	@cat $(SIGNOFF_LOGS)/power.log
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level, log $(SIGNOFF_LOGS)/$$level.log"; \
	  grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|sign-off of) " $(SIGNOFF_LOGS)/$$level.log \
	    || { echo "no verdict in $(SIGNOFF_LOGS)/$$level.log"; tail -n 20 $(SIGNOFF_LOGS)/$$level.log; \
	         echo "signoff:$$level" >> $(SIGNOFF_FAILED); }; \
	done
	@$(MAKE) --no-print-directory check-peak-power $(SIGNOFF_VIEWS) || echo "check-peak-power" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory check-handoff-sdc $(SIGNOFF_VIEWS) || echo "check-handoff-sdc" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory path-excerpts || echo "path-excerpts" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff failed: $$(sort -u $(SIGNOFF_FAILED) | tr '\n' ' ')"; exit 1; fi
	@echo "signoff passed: both levels and every own check"
