# ==========================================================================
# quinoa_mbe.mk
# Top level floorplan and power grid
# ==========================================================================

TOP_NETLIST   ?= build/quinoa_mbe/synth.v
TOP_SDC       ?= constraints/quinoa_mbe.func.sdc
TOP_PNR       ?= build/quinoa_mbe/pnr
LANE_ABSTRACT ?= $(LANE_PNR)/quinoa_lane.lef

TOP_COMMON := $(wildcard flow/common/*.tcl) flow/quinoa_mbe/setup.tcl flow/quinoa_mbe.mk
TOP_ENV    = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_PNR=$(TOP_PNR) \
              LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_KIT=$(LANE_KIT)
TOP_SUMMARY := ^(die|cells|scan |growth|utilization|pins|area|macros:|supplies)

# $(1) script, $(2) stage name
define top_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	@mkdir -p $(TOP_PNR)/logs
	@echo "top $(2)"
	@$(TOP_ENV) $(PNR) flow/quinoa_mbe/$(1).tcl > $(TOP_PNR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TOP_PNR)/logs/$(2).log; exit 1; }
	@grep -E "$(TOP_SUMMARY)" $(TOP_PNR)/logs/$(2).log || true
endef

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_ABSTRACT) flow/quinoa_mbe/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,floorplan,1_floorplan)

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb flow/quinoa_mbe/pdn.tcl
	$(call top_stage,pdn,2_pdn)

.PHONY: top-floorplan top-pdn

top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-pdn:       $(TOP_PNR)/2_pdn.odb
