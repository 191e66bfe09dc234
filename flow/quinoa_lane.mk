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
LANE_VIEWS   := $(LANE_KIT)/$(LANE_SRAM)_slow_1p08V_125C.lib $(LANE_KIT)/$(LANE_SRAM).lef
LANE_SUMMARY := ^(outline|tree |cells|scan|clock tree|clock gates|scan_en tree|reset tree|ties|hold repair|setup repair|growth|macros|utilization|pins|area|timing|supplies|endpoints|spares|electrical|overflow|antenna|decap|router|filler|eco|wall)

# Metal5 within 150 um of the lane's north and south edges is left to the
# top, whose west wires cross the western lanes there on their way to the
# western gap. The abstract closes Metal5 between the two bands, and the
# lane fills Metal5 there alone. The straps alone cover 13% of the lane,
# under the kit's minimum of 35%, so the lane keeps that fill.
LANE_METAL5_OPEN := 150
LANE_ENV         += LANE_METAL5_OPEN=$(LANE_METAL5_OPEN)

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# Each stage prints its summary lines and its run time.
# $(1) script, $(2) step, $(3) stage name
define lane_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	@mkdir -p $(LANE_PNR)/logs
	@echo "lane $(3)"
	@start=$$(date +%s); \
	  $(LANE_ENV) FLOW_STEP=$(2) $(PNR) flow/quinoa_lane/$(1).tcl > $(LANE_PNR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(LANE_PNR)/logs/$(3).log; exit 1; }; \
	  echo "wall            $$(( $$(date +%s) - start )) s" >> $(LANE_PNR)/logs/$(3).log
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

# The SRAM's LEF gives five inputs their gate area on Metal3, and the rest
# on Metal2. The router then leaves out the Metal2 at those five pins,
# which sign-off's antenna check counts, so the flow reads a copy that
# gives every input its gate area on Metal2.
$(LANE_KIT)/$(LANE_SRAM).lef: $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(LANE_SRAM).lef
	@mkdir -p $(@D)
	sed 's/\(ANTENNAGATEAREA [0-9.]*\) LAYER Metal3 ;/\1 LAYER Metal2 ;/' $< > $@.part
	! grep -q 'ANTENNAGATEAREA [0-9.]* LAYER Metal3' $@.part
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

$(LANE_PNR)/quinoa_lane.lef: $(LANE_PNR)/6_dplace.odb flow/quinoa_lane/abstract.tcl $(LANE_COMMON)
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
	  grep -E "^(pass|OPEN|FAIL|floorplan check)" $(LANE_PNR)/logs/check_floorplan.log; \
	  test $$status -eq 0 && grep -q "^floorplan check passed" $(LANE_PNR)/logs/check_floorplan.log

clean-lane-pnr:
	rm -rf $(LANE_PNR)

# ==========================================================================
# Clock tree to GDS
# ==========================================================================

# These stages are redone when the content of their inputs changes, and
# not for a new date alone: each waits on a stamp of its inputs' md5.
LANE_HANDOFF      ?= build/quinoa_lane/handoff
LANE_ENV          += LANE_HANDOFF=$(LANE_HANDOFF)
LANE_CORNER_SRAMS := $(LANE_KIT)/$(LANE_SRAM)_slow_1p08V_125C.lib \
                     $(LANE_KIT)/$(LANE_SRAM)_typ_1p20V_25C.lib \
                     $(LANE_KIT)/$(LANE_SRAM)_fast_1p32V_m55C.lib
LANE_LATE_INPUTS  := $(LANE_COMMON) $(LANE_SDC) constraints/clock_arrival.tcl $(LANE_CORNER_SRAMS)
LANE_STAMPS       := $(LANE_PNR)/stamps

$(LANE_STAMPS)/7_clock.md5: $(LANE_PNR)/6_dplace.odb $(LANE_LATE_INPUTS) FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^) flow/quinoa_lane/clock.tcl,$(PNR))

$(LANE_STAMPS)/8_groute.md5: $(LANE_PNR)/7_clock.odb $(LANE_LATE_INPUTS) FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^) flow/quinoa_lane/route.tcl,$(PNR))

$(LANE_STAMPS)/9_droute.md5: $(LANE_PNR)/8_groute.odb $(LANE_LATE_INPUTS) FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^) flow/quinoa_lane/route.tcl,$(PNR))

$(LANE_STAMPS)/9_eco.md5: $(LANE_PNR)/9_droute.clean $(LANE_PNR)/9_droute.odb $(LANE_LATE_INPUTS) FORCE
	$(call stamp_inputs,$(filter-out FORCE %.clean,$^) flow/quinoa_lane/eco.tcl,$(PNR))

$(LANE_STAMPS)/10_finish.md5: $(LANE_PNR)/9_eco.clean $(LANE_PNR)/9_eco.odb $(LANE_LATE_INPUTS) FORCE
	$(call stamp_inputs,$(filter-out FORCE %.clean,$^) flow/quinoa_lane/finish.tcl,$(PNR))

$(LANE_PNR)/7_clock.odb: $(LANE_STAMPS)/7_clock.md5
	$(call lane_stage,clock,,7_clock)

$(LANE_PNR)/8_groute.odb: $(LANE_STAMPS)/8_groute.md5
	$(call lane_stage,route,global,8_groute)

$(LANE_PNR)/9_droute.odb: $(LANE_STAMPS)/9_droute.md5
	$(call lane_stage,route,detail,9_droute)

$(LANE_PNR)/9_eco.odb: $(LANE_STAMPS)/9_eco.md5
	$(call lane_stage,eco,,9_eco)

$(LANE_PNR)/10_finish.odb: $(LANE_STAMPS)/10_finish.md5
	$(call lane_stage,finish,,10_finish)

$(LANE_PNR)/10_finish.def $(LANE_PNR)/quinoa_lane.spares.txt: $(LANE_PNR)/10_finish.odb
	@test -f $@

# The routed lane must be clean before the ECO, and again before it is
# finished.
# $(1) stage
define lane_route_clean
	@grep -qx "router $(1): 0 violations" $(LANE_PNR)/logs/$(1).log \
	  || { echo "router violations left, see $(LANE_PNR)/reports/$(1).check.rpt"; exit 1; }
	@grep -qx "antenna $(1): 0 nets" $(LANE_PNR)/logs/$(1).log \
	  || { echo "antenna violations left, see $(LANE_PNR)/reports/$(1).antenna.rpt"; exit 1; }
	@touch $@
endef

$(LANE_PNR)/9_droute.clean: $(LANE_PNR)/9_droute.odb
	$(call lane_route_clean,9_droute)

$(LANE_PNR)/9_eco.clean: $(LANE_PNR)/9_eco.odb
	$(call lane_route_clean,9_eco)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The open tools stream the GDS, with the cells' and the SRAM's own
# layouts in place of their abstracts.
LANE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_GDS      := $(LANE_PNR)/quinoa_lane.gds
LANE_LEFS     := $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(LANE_PLATFORM)/lef/$(LANE_SRAM).lef
LANE_LAYOUTS  := $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_PLATFORM)/gds/$(LANE_SRAM).gds

$(LANE_GDS): $(LANE_PNR)/10_finish.def flow/common/stream.py
	@klayout -zz -r flow/common/stream.py -rd def_file=$< -rd gds_file=$@.part -rd top=quinoa_lane \
	  -rd tech_file=$(LANE_PLATFORM)/sg13g2.lyt -rd map_file=$(LANE_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(LANE_LEFS)" -rd layout_files="$(LANE_LAYOUTS)" \
	  > $(LANE_PNR)/logs/stream.log 2>&1 || { tail -n 20 $(LANE_PNR)/logs/stream.log; exit 1; }
	@grep "^stream:" $(LANE_PNR)/logs/stream.log
	@mv $@.part $@

# Metal, active and poly fill go into the lane's own top cell, in tiles,
# on four threads, where the lane's abstract blocks the layer: Metal1 to
# Metal4 over the whole lane, and Metal5 outside the bands left to the
# top. The top's grid and wires run on TopMetal1 and TopMetal2 above it.
# The filled GDS is the one that sign-off reads and the one handed to the
# top.
LANE_FILLED_GDS := $(LANE_PNR)/quinoa_lane.filled.gds
LANE_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Activ GatPoly

$(LANE_FILLED_GDS): $(LANE_GDS) flow/common/fill.py flow/quinoa_lane.mk
	@klayout -b -r flow/common/fill.py -rd input_file=$< -rd output_file=$@.part -rd top=quinoa_lane \
	  -rd layers="$(LANE_FILL_LAYERS)" -rd open_edges=Metal5:$(LANE_METAL5_OPEN) \
	  > $(LANE_PNR)/logs/fill.log 2>&1 || { tail -n 20 $(LANE_PNR)/logs/fill.log; rm -f $@.part; exit 1; }
	@grep -E "^fill: .*(density|wrote)" $(LANE_PNR)/logs/fill.log
	@mv $@.part $@

# --------------------------------------------------------------------------
# Own checks on the final DEF
# --------------------------------------------------------------------------

# $(1) script, $(2) name, $(3) DEF
define lane_def_check
	@$(LANE_ENV) CHECK_DEF=$(3) $(OPENROAD) -exit scripts/$(1).tcl > $(LANE_PNR)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|$(2) check)" $(LANE_PNR)/logs/$(1).log; \
	  test $$status -eq 0 && grep -q "^$(2) check passed" $(LANE_PNR)/logs/$(1).log
endef

.PHONY: check-lane-spares check-lane-decap
check-lane-spares: $(LANE_PNR)/10_finish.def
	$(call lane_def_check,check_spares,spare,$<)

check-lane-decap: $(LANE_PNR)/10_finish.def
	$(call lane_def_check,check_decap,decap,$<)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# One timing view a corner, each in a session of its own with that
# corner's parasitics.
LANE_HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_HANDOFF_SPEFS   := $(foreach corner,$(LANE_HANDOFF_CORNERS),$(LANE_HANDOFF)/quinoa_lane.$(corner).spef)
LANE_HANDOFF_LIBS    := $(foreach corner,$(LANE_HANDOFF_CORNERS),$(LANE_HANDOFF)/quinoa_lane_$(corner).lib)
LANE_HANDOFF_MODES   := func shift
LANE_HANDOFF_SDC     := $(foreach mode,$(LANE_HANDOFF_MODES),$(foreach corner,$(LANE_HANDOFF_CORNERS),\
                          $(LANE_HANDOFF)/quinoa_lane.$(mode).$(corner).sdc))
LANE_HANDOFF_VIEWS   := $(LANE_HANDOFF)/quinoa_lane.lef $(LANE_HANDOFF)/quinoa_lane.v $(LANE_HANDOFF_SPEFS) \
                        $(LANE_HANDOFF_LIBS) $(LANE_HANDOFF_SDC) $(LANE_HANDOFF)/quinoa_lane.gds \
                        $(LANE_HANDOFF)/quinoa_lane.spares.txt $(LANE_HANDOFF)/quinoa_lane.physical.v

$(LANE_HANDOFF)/quinoa_lane.lef: $(LANE_PNR)/10_finish.odb flow/quinoa_lane/views.tcl $(LANE_COMMON)
	$(call lane_stage,views,lef,handoff_lef)

$(LANE_HANDOFF)/quinoa_lane.v: $(LANE_PNR)/10_finish.odb flow/quinoa_lane/views.tcl
	$(call lane_stage,views,netlist,handoff_netlist)

$(LANE_HANDOFF)/quinoa_lane.physical.v: $(LANE_PNR)/10_finish.odb flow/quinoa_lane/views.tcl
	$(call lane_stage,views,physical,handoff_physical)

# The timing views take the router's extraction, as in release 1.1, since
# the top's layout is built against them.
LANE_VIEW_SPEFS := $(foreach corner,$(LANE_HANDOFF_CORNERS),$(LANE_PNR)/views/quinoa_lane.$(corner).spef)

$(LANE_VIEW_SPEFS) &: $(LANE_PNR)/10_finish.odb flow/quinoa_lane/views.tcl
	$(call lane_stage,views,spef,view_spef)

$(LANE_HANDOFF)/quinoa_lane_%.lib: $(LANE_PNR)/views/quinoa_lane.%.spef $(LANE_CORNER_SRAMS) $(LANE_SDC)
	$(call lane_stage,views,$*,handoff_$*)

# The hand-off parasitics are the open extractor's, from the final DEF,
# as sign-off extracts them. The router's own extraction reads about 3%
# more capacitance, which put the clock arrival up to 37 ps late (run 22).
# The extractor's date line is cleared, so that an unchanged layout gives
# the same files.
LANE_EXTRACT_STEM := $(LANE_PNR)/parasitics/quinoa_lane
LANE_EXTRACT_SPEFS := $(foreach corner,$(LANE_HANDOFF_CORNERS),$(LANE_EXTRACT_STEM).$(corner).spef)

$(LANE_EXTRACT_SPEFS) &: $(LANE_PNR)/10_finish.def scripts/extract_parasitics.tcl flow/common/corners.tcl
	@mkdir -p $(LANE_PNR)/logs
	@EXTRACT_DEF=$< EXTRACT_LEFS="$(LANE_LEFS)" EXTRACT_STEM=$(LANE_EXTRACT_STEM) $(OPENROAD) -exit scripts/extract_parasitics.tcl \
	  > $(LANE_PNR)/logs/extract_parasitics.log 2>&1 || { tail -n 20 $(LANE_PNR)/logs/extract_parasitics.log; exit 1; }
	@grep "^parasitics" $(LANE_PNR)/logs/extract_parasitics.log

$(LANE_HANDOFF)/quinoa_lane.%.spef: $(LANE_EXTRACT_STEM).%.spef
	$(publish_spef)

# One SDC a mode and corner, in which the clock arrival at the port
# registers stands as numbers, so that a reader needs no procedure of the
# sign-off command. The arrivals are taken on the hand-off parasitics.
LANE_SDC_SOURCES := $(foreach mode,$(LANE_HANDOFF_MODES),constraints/quinoa_lane.$(mode).sdc) constraints/clock_arrival.tcl

$(LANE_HANDOFF)/quinoa_lane.%.sdc: $(LANE_PNR)/10_finish.odb $(LANE_EXTRACT_SPEFS) $(LANE_CORNER_SRAMS) $(LANE_SDC_SOURCES) \
                                   scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(LANE_PNR)/logs
	@$(LANE_ENV) SDC_VIEW=$* SDC_OUT=$@ SDC_SPEF_STEM=$(LANE_EXTRACT_STEM) $(PNR) scripts/handoff_sdc.tcl \
	  > $(LANE_PNR)/logs/handoff_sdc_$*.log 2>&1 || { tail -n 20 $(LANE_PNR)/logs/handoff_sdc_$*.log; exit 1; }
	@grep "^hand-off sdc" $(LANE_PNR)/logs/handoff_sdc_$*.log

$(LANE_HANDOFF)/quinoa_lane.gds: $(LANE_FILLED_GDS)
	$(publish)

# The spare map takes its figures from the spare check's own procedures.
SPARE_MAP_FILES := scripts/spare_map.tcl scripts/spare_figures.tcl scripts/check_common.tcl

$(LANE_HANDOFF)/quinoa_lane.spares.txt: $(LANE_PNR)/10_finish.odb $(SPARE_MAP_FILES)
	@$(LANE_ENV) SPARE_MAP=$@ $(PNR) scripts/spare_map.tcl > $(LANE_PNR)/logs/handoff_spares.log 2>&1 \
	  || { tail -n 20 $(LANE_PNR)/logs/handoff_spares.log; exit 1; }
	@grep "^spare map" $(LANE_PNR)/logs/handoff_spares.log

# The manifest lists every view with its size, checksum and commit. The
# copied SDC files and clock_arrival.tcl of earlier hand-offs are removed
# first, since the manifest refuses a file that the build does not make.
LANE_HANDOFF_RETIRED := quinoa_lane.func.sdc quinoa_lane.shift.sdc clock_arrival.tcl

$(LANE_HANDOFF)/MANIFEST.tsv: $(LANE_HANDOFF_VIEWS) scripts/manifest.tcl FORCE
	@rm -f $(addprefix $(@D)/,$(LANE_HANDOFF_RETIRED))
	@tclsh scripts/manifest.tcl write $(@D) $(notdir $(LANE_HANDOFF_VIEWS))

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: lane-clock lane-route lane-eco lane-finish lane-handoff lane-signoff

lane-clock:   $(LANE_PNR)/7_clock.odb
lane-route:   $(LANE_PNR)/9_droute.clean
lane-eco:     $(LANE_PNR)/9_eco.clean
lane-finish:  $(LANE_PNR)/9_eco.clean $(LANE_FILLED_GDS)
	$(MAKE) check-lane-spares
	$(MAKE) check-lane-decap
lane-handoff: lane-finish $(LANE_HANDOFF_VIEWS) $(LANE_HANDOFF)/MANIFEST.tsv
	@echo "lane hand-off views in $(LANE_HANDOFF)"

# The whole sign-off of the lane takes about 40 minutes. It reads the
# layout from the flow's folder, which the configuration names pnr.
lane-signoff: lane-finish
	signoff run signoff/quinoa_lane.toml -D pnr=$(LANE_PNR) --out build/signoff/quinoa_lane
