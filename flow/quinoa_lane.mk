# ==========================================================================
# quinoa_lane.mk
# Lane place and route from netlist to placement
# ==========================================================================

LANE_NETLIST ?= build/quinoa_lane/synth.v
LANE_SDC     ?= constraints/quinoa_lane.func.sdc
LANE_PNR     ?= build/quinoa_lane/pnr
LANE_KIT     ?= build/kit
OPENROAD     ?= openroad -no_init -threads 4

LANE_COMMON  := $(wildcard flow/common/*.tcl) flow/quinoa_lane/setup.tcl flow/quinoa_lane.mk
LANE_ENV     := LANE_NETLIST=$(LANE_NETLIST) LANE_SDC=$(LANE_SDC) LANE_PNR=$(LANE_PNR) LANE_KIT=$(LANE_KIT)
LANE_SRAM    := RM_IHPSG13_1P_256x48_c2_bm_bist
LANE_VIEWS   := $(LANE_KIT)/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_SUMMARY := ^(outline|cells|scan|clock tree|scan_en tree|hold repair|setup repair|growth|macros|utilization|pins|area|timing|supplies|endpoints)

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# $(1) script, $(2) step, $(3) stage name
define lane_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	@mkdir -p $(LANE_PNR)/logs
	@echo "lane $(3)"
	@$(LANE_ENV) FLOW_STEP=$(2) $(PNR) flow/quinoa_lane/$(1).tcl > $(LANE_PNR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(LANE_PNR)/logs/$(3).log; exit 1; }
	@grep -E "$(LANE_SUMMARY)" $(LANE_PNR)/logs/$(3).log || true
endef

# --------------------------------------------------------------------------
# Run-time views
# --------------------------------------------------------------------------

# The SRAM's Liberty gives its output load limit in farads under a
# picofarad unit, which no load can meet. The flow reads a copy with the
# limit in picofarads (64 fF, the end of its delay tables).
$(LANE_KIT)/$(LANE_SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(LANE_SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  *: "6.4e-14"/max_capacitance : "0.064"/' $< > $@.part
	grep -q 'max_capacitance : "0.064"' $@.part
	mv $@.part $@

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(LANE_PNR)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_SDC) $(LANE_VIEWS) flow/quinoa_lane/floorplan.tcl $(LANE_COMMON)
	$(call lane_stage,floorplan,,1_floorplan)

$(LANE_PNR)/2_pdn.odb: $(LANE_PNR)/1_floorplan.odb flow/quinoa_lane/pdn.tcl
	$(call lane_stage,pdn,,2_pdn)

$(LANE_PNR)/3_scan.odb: $(LANE_PNR)/2_pdn.odb flow/quinoa_lane/scan.tcl
	$(call lane_stage,scan,swap,3_scan)

$(LANE_PNR)/4_gplace.odb: $(LANE_PNR)/3_scan.odb flow/quinoa_lane/place.tcl
	$(call lane_stage,place,global,4_gplace)

$(LANE_PNR)/5_stitch.odb: $(LANE_PNR)/4_gplace.odb flow/quinoa_lane/scan.tcl
	$(call lane_stage,scan,stitch,5_stitch)

$(LANE_PNR)/6_dplace.odb: $(LANE_PNR)/5_stitch.odb flow/quinoa_lane/place.tcl
	$(call lane_stage,place,detail,6_dplace)

$(LANE_PNR)/6_dplace.def $(LANE_PNR)/6_dplace.v: $(LANE_PNR)/6_dplace.odb
	@test -f $@

# --------------------------------------------------------------------------
# Views and checks
# --------------------------------------------------------------------------

$(LANE_PNR)/quinoa_lane.lef: $(LANE_PNR)/6_dplace.odb flow/quinoa_lane/abstract.tcl
	$(call lane_stage,abstract,,abstract)

# The picture is drawn by the open tools, which read the DEF.
$(LANE_PNR)/quinoa_lane_placed.png: $(LANE_PNR)/6_dplace.def flow/quinoa_lane/picture.tcl flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LANE_PNR))/runtime \
	  $(LANE_ENV) $(OPENROAD) -exit flow/quinoa_lane/picture.tcl > $(LANE_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LANE_PNR)/logs/picture.log; exit 1; }
	@echo "lane picture: $@"

.PHONY: lane-floorplan lane-pdn lane-scan lane-gplace lane-stitch lane-place
.PHONY: lane-abstract lane-picture check-lane-floorplan clean-lane-pnr

lane-floorplan: $(LANE_PNR)/1_floorplan.odb
lane-pdn:       $(LANE_PNR)/2_pdn.odb
lane-scan:      $(LANE_PNR)/3_scan.odb
lane-gplace:    $(LANE_PNR)/4_gplace.odb
lane-stitch:    $(LANE_PNR)/5_stitch.odb
lane-place:     $(LANE_PNR)/6_dplace.odb
lane-abstract:  $(LANE_PNR)/quinoa_lane.lef
lane-picture:   $(LANE_PNR)/quinoa_lane_placed.png

check-lane-floorplan: $(LANE_PNR)/6_dplace.def
	@$(LANE_ENV) CHECK_DEF=$(LANE_PNR)/6_dplace.def $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  > $(LANE_PNR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|floorplan check)" $(LANE_PNR)/logs/check_floorplan.log; \
	  test $$status -eq 0 && grep -q "^floorplan check passed" $(LANE_PNR)/logs/check_floorplan.log

clean-lane-pnr:
	rm -rf $(LANE_PNR)
