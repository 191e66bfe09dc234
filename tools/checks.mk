# ==========================================================================
# checks.mk
# poppy command line of the project's own checks
# ==========================================================================

# One four-state run of a check's testbench from a seed of 1. Netlists and
# cell models carry no delays, so timing paths and checks are off. The
# sources follow the command.
# $(1) top, $(2) include folders, $(3) library files, $(4) cache folder
check_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) $(addprefix -I,$(2)) \
  $(addprefix -v ,$(3)) --cache $(4) --threads $(THREADS) --seed 1 -nospecify
