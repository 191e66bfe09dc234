# ==========================================================================
# quinoa_mbe.mk
# Top level place and route from netlist to placement
# ==========================================================================

TOP_NETLIST   ?= build/quinoa_mbe/synth.v
TOP_SDC       ?= constraints/quinoa_mbe.func.sdc
TOP_PNR       ?= build/quinoa_mbe/pnr

# The layout may be given other constraints than synthesis, to try a fix.
TOP_PNR_SDC   ?= $(TOP_SDC)
LANE_ABSTRACT ?= $(LANE_PNR)/quinoa_lane.lef
OPENROAD      ?= openroad -no_init -threads 4

TOP_COMMON  := $(wildcard flow/common/*.tcl) flow/quinoa_mbe/setup.tcl flow/quinoa_mbe.mk
TOP_ENV      = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_PNR_SDC) TOP_PNR=$(TOP_PNR) \
               LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_VIEWS=$(LANE_PNR)
TOP_SUMMARY := ^(die|electrical|spine|rows|cells|scan|clock tree|scan_en tree|reset tree|hold repair|setup repair|growth|utilization|pins|area|macros:|supplies|endpoints|timing|ties|taps|wall)

# --------------------------------------------------------------------------
# Lane views
# --------------------------------------------------------------------------

# One timing view a corner, each in a session of its own. The abstract
# itself comes from the lane's own make fragment.
LANE_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEW_SRAMS   := $(LANE_KIT)/$(LANE_SRAM)_slow_1p08V_125C.lib \
                     $(LANE_KIT)/$(LANE_SRAM)_typ_1p20V_25C.lib \
                     $(LANE_KIT)/$(LANE_SRAM)_fast_1p32V_m55C.lib
LANE_TIMING_VIEWS := $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_PNR)/quinoa_lane_$(corner).lib)

$(LANE_PNR)/quinoa_lane_%.lib: $(LANE_PNR)/6_dplace.odb $(LANE_VIEW_SRAMS) $(LANE_SDC) flow/quinoa_lane/abstract.tcl
	$(call lane_stage,abstract,$*,view_$*)

.PHONY: lane-views
lane-views: $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)

# --------------------------------------------------------------------------
# Stage runner
# --------------------------------------------------------------------------

# Each stage prints its summary lines and its run time.
# $(1) script, $(2) step, $(3) stage name
define top_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	@mkdir -p $(TOP_PNR)/logs
	@echo "top $(3)"
	@start=$$(date +%s); \
	  $(TOP_ENV) FLOW_STEP=$(2) $(PNR) flow/quinoa_mbe/$(1).tcl > $(TOP_PNR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(TOP_PNR)/logs/$(3).log; exit 1; }; \
	  echo "wall            $$(( $$(date +%s) - start )) s" >> $(TOP_PNR)/logs/$(3).log
	@grep -E "$(TOP_SUMMARY)" $(TOP_PNR)/logs/$(3).log || true
endef

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_PNR_SDC) $(LANE_ABSTRACT) $(LANE_PNR)/quinoa_lane_slow_1p08V_125C.lib \
                            flow/quinoa_mbe/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,,1_floorplan)

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb flow/quinoa_mbe/pdn.tcl
	$(call top_stage,pdn,,2_pdn)

$(TOP_PNR)/3_scan.odb: $(TOP_PNR)/2_pdn.odb flow/quinoa_mbe/scan.tcl
	$(call top_stage,scan,swap,3_scan)

$(TOP_PNR)/4_gplace.odb: $(TOP_PNR)/3_scan.odb flow/quinoa_mbe/place.tcl
	$(call top_stage,place,global,4_gplace)

$(TOP_PNR)/5_stitch.odb: $(TOP_PNR)/4_gplace.odb flow/quinoa_mbe/scan.tcl
	$(call top_stage,scan,stitch,5_stitch)

$(TOP_PNR)/6_dplace.odb: $(TOP_PNR)/5_stitch.odb flow/quinoa_mbe/place.tcl
	$(call top_stage,place,detail,6_dplace)

$(TOP_PNR)/6_dplace.def $(TOP_PNR)/6_dplace.v: $(TOP_PNR)/6_dplace.odb
	@test -f $@

$(TOP_PNR)/taps.txt: $(TOP_PNR)/2_pdn.odb
	@test -f $@

# --------------------------------------------------------------------------
# Picture and checks
# --------------------------------------------------------------------------

# The picture is drawn by the open tools, which read the DEF.
$(TOP_PNR)/quinoa_mbe_placed.png: $(TOP_PNR)/6_dplace.def $(LANE_ABSTRACT) flow/quinoa_mbe/picture.tcl flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_PNR))/runtime \
	  $(TOP_ENV) $(OPENROAD) -exit flow/quinoa_mbe/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/logs/picture.log; exit 1; }
	@echo "top picture: $@"

.PHONY: top-floorplan top-pdn top-scan top-gplace top-stitch top-place top-picture
.PHONY: check-top-floorplan clean-top-pnr

top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-pdn:       $(TOP_PNR)/2_pdn.odb
top-scan:      $(TOP_PNR)/3_scan.odb
top-gplace:    $(TOP_PNR)/4_gplace.odb
top-stitch:    $(TOP_PNR)/5_stitch.odb
top-place:     $(TOP_PNR)/6_dplace.odb
top-picture:   $(TOP_PNR)/quinoa_mbe_placed.png

check-top-floorplan: $(TOP_PNR)/6_dplace.def $(LANE_ABSTRACT) scripts/check_top_floorplan.tcl scripts/check_common.tcl
	@$(TOP_ENV) CHECK_DEF=$(TOP_PNR)/6_dplace.def $(OPENROAD) -exit scripts/check_top_floorplan.tcl \
	  > $(TOP_PNR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|floorplan check)" $(TOP_PNR)/logs/check_floorplan.log; \
	  test $$status -eq 0 && grep -q "^floorplan check passed" $(TOP_PNR)/logs/check_floorplan.log

clean-top-pnr:
	rm -rf $(TOP_PNR)

# ==========================================================================
# Clock tree to routed database
# ==========================================================================

# These stages are redone when the content of their inputs changes, and
# not for a new date alone: each waits on a stamp of its inputs' md5. The
# lanes are read through TOP_LANE_VIEWS, the placed lane's views until the
# routed lane hands its own over. Those come with their own abstract, so
# the top is then placed again as well:
#
#   make top-route LANE_ABSTRACT=$(LANE_HANDOFF)/quinoa_lane.lef TOP_LANE_VIEWS=$(LANE_HANDOFF)
TOP_LANE_VIEWS   ?= $(LANE_PNR)
TOP_LATE_ENV      = $(TOP_ENV) LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_ROUTE_OVERFLOW=$(TOP_ROUTE_OVERFLOW) \
                    TOP_HANDOFF=$(TOP_HANDOFF)
TOP_LATE_VIEWS    = $(TOP_LANE_VIEWS)/quinoa_lane_slow_1p08V_125C.lib \
                    $(TOP_LANE_VIEWS)/quinoa_lane_fast_1p32V_m40C.lib
TOP_LATE_INPUTS   = $(TOP_COMMON) $(TOP_PNR_SDC) constraints/clock_arrival.tcl $(TOP_LATE_VIEWS)
TOP_STAMPS        = $(TOP_PNR)/stamps

# Gcell edges that the global route may leave one track over its adjusted
# capacity before detailed routing, see route.tcl. The mouth of the
# western gap keeps one to four such edges, which the detailed route
# clears (runs 07 and 11). Release 1.1's denser spine leaves six, all in
# the band of the west ports' wires between the western lanes and at
# their pins (run 27).
TOP_ROUTE_OVERFLOW ?= 6
TOP_LATE_SUMMARY := ^(root gate|tree |clock tree|clock gates|scan_en tree|reset tree|branch|timing|electrical|area|macros|supplies|endpoints|overflow|antenna|router|decap|filler|spares|stream|eco|wall)

# As top_stage, with the late stages' lane views.
# $(1) script, $(2) step, $(3) stage name
define top_late_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	@mkdir -p $(TOP_PNR)/logs
	@echo "top $(3)"
	@start=$$(date +%s); \
	  $(TOP_LATE_ENV) FLOW_STEP=$(2) $(PNR) flow/quinoa_mbe/$(1).tcl > $(TOP_PNR)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(TOP_PNR)/logs/$(3).log; exit 1; }; \
	  echo "wall            $$(( $$(date +%s) - start )) s" >> $(TOP_PNR)/logs/$(3).log
	@grep -E "$(TOP_LATE_SUMMARY)" $(TOP_PNR)/logs/$(3).log || true
endef

$(TOP_STAMPS)/7_clock.md5: $(TOP_PNR)/6_dplace.odb $(TOP_LATE_INPUTS) flow/quinoa_mbe/clock.tcl FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^),$(PNR))

$(TOP_STAMPS)/8_groute.md5: $(TOP_PNR)/7_clock.odb $(TOP_LATE_INPUTS) flow/quinoa_mbe/route.tcl FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^),$(PNR) overflow $(TOP_ROUTE_OVERFLOW))

$(TOP_STAMPS)/9_droute.md5: $(TOP_PNR)/8_groute.odb $(TOP_LATE_INPUTS) flow/quinoa_mbe/route.tcl FORCE
	$(call stamp_inputs,$(filter-out FORCE,$^),$(PNR))

$(TOP_STAMPS)/9_eco.md5: $(TOP_PNR)/9_droute.clean $(TOP_PNR)/9_droute.odb $(TOP_LATE_INPUTS) \
                          flow/quinoa_mbe/eco.tcl FORCE
	$(call stamp_inputs,$(filter-out FORCE %.clean,$^),$(PNR) overflow $(TOP_ROUTE_OVERFLOW))

$(TOP_STAMPS)/10_finish.md5: $(TOP_PNR)/9_eco.clean $(TOP_PNR)/9_eco.odb $(TOP_LATE_INPUTS) \
                             flow/quinoa_mbe/finish.tcl FORCE
	$(call stamp_inputs,$(filter-out FORCE %.clean,$^),$(PNR))

$(TOP_PNR)/7_clock.odb: $(TOP_STAMPS)/7_clock.md5
	$(call top_late_stage,clock,,7_clock)

$(TOP_PNR)/8_groute.odb: $(TOP_STAMPS)/8_groute.md5
	$(call top_late_stage,route,global,8_groute)

$(TOP_PNR)/9_droute.odb: $(TOP_STAMPS)/9_droute.md5
	$(call top_late_stage,route,detail,9_droute)

$(TOP_PNR)/9_eco.odb: $(TOP_STAMPS)/9_eco.md5
	$(call top_late_stage,eco,,9_eco)

$(TOP_PNR)/10_finish.odb: $(TOP_STAMPS)/10_finish.md5
	$(call top_late_stage,finish,,10_finish)

$(TOP_PNR)/7_clock.def $(TOP_PNR)/8_groute.def: $(TOP_PNR)/%.def: $(TOP_PNR)/%.odb
	@test -f $@

$(TOP_PNR)/9_droute.def: $(TOP_PNR)/9_droute.odb
	@test -f $@

$(TOP_PNR)/10_finish.def $(TOP_PNR)/10_finish.v $(TOP_PNR)/quinoa_mbe.spares.txt: $(TOP_PNR)/10_finish.odb
	@test -f $@

# The routed top must be clean before the ECO, and again before it is
# finished.
# $(1) stage
define top_route_clean
	@grep -qx "router $(1): 0 violations" $(TOP_PNR)/logs/$(1).log \
	  || { echo "router violations left, see $(TOP_PNR)/reports/$(1).check.rpt"; exit 1; }
	@grep -qx "antenna $(1): 0 nets" $(TOP_PNR)/logs/$(1).log \
	  || { echo "antenna violations left, see $(TOP_PNR)/reports/$(1).antenna.rpt"; exit 1; }
	@touch $@
endef

$(TOP_PNR)/9_droute.clean: $(TOP_PNR)/9_droute.odb
	$(call top_route_clean,9_droute)

$(TOP_PNR)/9_eco.clean: $(TOP_PNR)/9_eco.odb
	$(call top_route_clean,9_eco)

.PHONY: top-clock top-route top-eco top-finish

top-clock:  $(TOP_PNR)/7_clock.odb
top-route:  $(TOP_PNR)/9_droute.clean
top-eco:    $(TOP_PNR)/9_eco.clean
top-finish: $(TOP_PNR)/10_finish.def

# --------------------------------------------------------------------------
# Own checks on the final DEF
# --------------------------------------------------------------------------

# The lane's spare and decap checks, run on the top's own cells
# $(1) script, $(2) name, $(3) DEF
define top_def_check
	@$(TOP_LATE_ENV) CHECK_LEVEL=quinoa_mbe CHECK_DEF=$(3) $(OPENROAD) -exit scripts/$(1).tcl \
	  > $(TOP_PNR)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|$(2) check)" $(TOP_PNR)/logs/$(1).log; \
	  test $$status -eq 0 && grep -q "^$(2) check passed" $(TOP_PNR)/logs/$(1).log
endef

.PHONY: check-top-spares check-top-decap
check-top-spares: $(TOP_PNR)/10_finish.def
	$(call top_def_check,check_spares,spare,$<)

check-top-decap: $(TOP_PNR)/10_finish.def
	$(call top_def_check,check_decap,decap,$<)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The open tools stream the top with the cells' layouts and the lane's own
# GDS in place of their abstracts. Every path is given whole, because the
# reader looks for the others beside the DEF, and a lane it can't find
# becomes an empty cell with a warning only.
TOP_LANE_GDS  ?= $(LANE_HANDOFF)/quinoa_lane.gds
TOP_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_GDS       := $(TOP_PNR)/quinoa_mbe.gds
TOP_LEFS       = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(abspath $(LANE_ABSTRACT))
TOP_LAYOUTS    = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(abspath $(TOP_LANE_GDS))

$(TOP_GDS): $(TOP_PNR)/10_finish.def $(LANE_ABSTRACT) $(TOP_LANE_GDS) flow/common/stream.py
	@klayout -zz -r flow/common/stream.py -rd def_file=$< -rd gds_file=$@.part -rd top=quinoa_mbe \
	  -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt -rd map_file=$(TOP_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(TOP_LEFS)" -rd layout_files="$(TOP_LAYOUTS)" \
	  > $(TOP_PNR)/logs/stream.log 2>&1 || { tail -n 20 $(TOP_PNR)/logs/stream.log; exit 1; }
	@! grep "Macro not found" $(TOP_PNR)/logs/stream.log || { rm -f $@.part; exit 1; }
	@grep "^stream:" $(TOP_PNR)/logs/stream.log
	@mv $@.part $@

# Metal, active and poly fill go into the top cell, in tiles, on four
# threads. The lanes carry their own fill on the layers that they draw;
# the top fills around them and over them on the layers above. Metal5 is
# shared: the lanes fill it in their middle, and the top fills the bands
# along their edges around its own wires and the lanes' shapes.
TOP_FILLED_GDS := $(TOP_PNR)/quinoa_mbe.filled.gds

$(TOP_FILLED_GDS): $(TOP_GDS) flow/common/fill.py
	@klayout -b -r flow/common/fill.py -rd input_file=$< -rd output_file=$@.part -rd top=quinoa_mbe \
	  -rd shared=Metal5 > $(TOP_PNR)/logs/fill.log 2>&1 || { tail -n 20 $(TOP_PNR)/logs/fill.log; rm -f $@.part; exit 1; }
	@grep -E "^fill: .*(density|wrote)" $(TOP_PNR)/logs/fill.log
	@mv $@.part $@

.PHONY: top-gds
top-gds: $(TOP_FILLED_GDS)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# One timing view a corner, each in a session of its own, with the lane's
# view of the same corner inside.
TOP_HANDOFF         ?= build/quinoa_mbe/handoff
TOP_HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_HANDOFF_SPEFS   := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF)/quinoa_mbe.$(corner).spef)
TOP_HANDOFF_LIBS    := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF)/quinoa_mbe_$(corner).lib)
TOP_HANDOFF_MODES   := func shift
TOP_HANDOFF_SDC     := $(foreach mode,$(TOP_HANDOFF_MODES),$(foreach corner,$(TOP_HANDOFF_CORNERS),\
                         $(TOP_HANDOFF)/quinoa_mbe.$(mode).$(corner).sdc))
TOP_HANDOFF_VIEWS   := $(TOP_HANDOFF)/quinoa_mbe.lef $(TOP_HANDOFF)/quinoa_mbe.v $(TOP_HANDOFF_SPEFS) $(TOP_HANDOFF_LIBS) \
                       $(TOP_HANDOFF_SDC) $(TOP_HANDOFF)/quinoa_mbe.gds $(TOP_HANDOFF)/quinoa_mbe.spares.txt \
                       $(TOP_HANDOFF)/quinoa_mbe.physical.v

$(TOP_HANDOFF)/quinoa_mbe.lef: $(TOP_PNR)/10_finish.odb flow/quinoa_mbe/views.tcl
	$(call top_late_stage,views,lef,handoff_lef)

$(TOP_HANDOFF)/quinoa_mbe_%.lib: $(TOP_HANDOFF)/quinoa_mbe.%.spef $(TOP_LATE_VIEWS) $(TOP_SDC)
	$(call top_late_stage,views,$*,handoff_$*)

$(TOP_HANDOFF)/quinoa_mbe.physical.v: $(TOP_PNR)/10_finish.odb flow/quinoa_mbe/views.tcl
	$(call top_late_stage,views,physical,handoff_physical)

$(TOP_HANDOFF)/quinoa_mbe.v: $(TOP_PNR)/10_finish.v
	$(publish)

# The hand-off parasitics and the SDC files' clock arrivals come from the
# open extractor, as for the lane. The SDC files take the lanes' views of
# the same corner.
TOP_EXTRACT_STEM  := $(TOP_PNR)/parasitics/quinoa_mbe
TOP_EXTRACT_SPEFS := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_EXTRACT_STEM).$(corner).spef)
TOP_EXTRACT_LEFS   = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_ABSTRACT)
TOP_SDC_SOURCES   := $(foreach mode,$(TOP_HANDOFF_MODES),constraints/quinoa_mbe.$(mode).sdc) constraints/clock_arrival.tcl
TOP_SDC_VIEWS      = $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/quinoa_lane_$(corner).lib)

$(TOP_EXTRACT_SPEFS) &: $(TOP_PNR)/10_finish.def $(LANE_ABSTRACT) scripts/extract_parasitics.tcl flow/common/corners.tcl
	@mkdir -p $(TOP_PNR)/logs
	@EXTRACT_DEF=$< EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_STEM=$(TOP_EXTRACT_STEM) $(OPENROAD) -exit scripts/extract_parasitics.tcl \
	  > $(TOP_PNR)/logs/extract_parasitics.log 2>&1 || { tail -n 20 $(TOP_PNR)/logs/extract_parasitics.log; exit 1; }
	@grep "^parasitics" $(TOP_PNR)/logs/extract_parasitics.log

$(TOP_HANDOFF)/quinoa_mbe.%.spef: $(TOP_EXTRACT_STEM).%.spef
	$(publish_spef)

$(TOP_HANDOFF)/quinoa_mbe.%.sdc: $(TOP_PNR)/10_finish.odb $(TOP_EXTRACT_SPEFS) $(TOP_SDC_VIEWS) $(TOP_SDC_SOURCES) \
                                 scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(TOP_PNR)/logs
	@$(TOP_LATE_ENV) SDC_LEVEL=quinoa_mbe SDC_VIEW=$* SDC_OUT=$@ SDC_SPEF_STEM=$(TOP_EXTRACT_STEM) $(PNR) scripts/handoff_sdc.tcl \
	  > $(TOP_PNR)/logs/handoff_sdc_$*.log 2>&1 || { tail -n 20 $(TOP_PNR)/logs/handoff_sdc_$*.log; exit 1; }
	@grep "^hand-off sdc" $(TOP_PNR)/logs/handoff_sdc_$*.log

$(TOP_HANDOFF)/quinoa_mbe.gds: $(TOP_FILLED_GDS)
	$(publish)

$(TOP_HANDOFF)/quinoa_mbe.spares.txt: $(TOP_PNR)/10_finish.odb $(SPARE_MAP_FILES)
	@$(TOP_LATE_ENV) SPARE_LEVEL=quinoa_mbe SPARE_MAP=$@ $(PNR) scripts/spare_map.tcl \
	  > $(TOP_PNR)/logs/handoff_spares.log 2>&1 || { tail -n 20 $(TOP_PNR)/logs/handoff_spares.log; exit 1; }
	@grep "^spare map" $(TOP_PNR)/logs/handoff_spares.log

# Files of earlier hand-offs go first, as for the lane.
TOP_HANDOFF_RETIRED := quinoa_mbe.func.sdc quinoa_mbe.shift.sdc clock_arrival.tcl

$(TOP_HANDOFF)/MANIFEST.tsv: $(TOP_HANDOFF_VIEWS) scripts/manifest.tcl FORCE
	@rm -f $(addprefix $(@D)/,$(TOP_HANDOFF_RETIRED))
	@tclsh scripts/manifest.tcl write $(@D) $(notdir $(TOP_HANDOFF_VIEWS))

.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF)/MANIFEST.tsv
	@echo "top hand-off views in $(TOP_HANDOFF)"

