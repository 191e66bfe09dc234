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

# One run of the testbench on netlists that writes the switching activity
# of the design under test as SAIF, from a start time to an end time in ps,
# where the run is stopped. Cell models are read as sources, because the
# activity leaves out the pins of library modules. The sources and plusargs
# follow the command.
# $(1) top, $(2) macro models, $(3) cache folder, $(4) SAIF file,
# $(5) scope, $(6) start, $(7) end, $(8) status file
activity_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) $(addprefix -v ,$(2)) --cache $(3) \
  --threads $(THREADS) --seed 1 -nospecify --activity $(4) --activity-scope $(5) \
  --activity-from $(6) -timeout $(7) --status $(8) --status-ended

# True where such a run was stopped by its end time and by nothing else.
# The status names the time of the last event before it.
# $(1) status file
activity_sim_stopped = test "$$(sed -n 2p $(1) | cut -d ' ' -f 1)" = timeout

# Macros defined on a run's command line, after the sources
# $(1) macro names
sim_defines = $(addprefix +define+,$(1))

# One run of the testbench with the delays of an SDF file on one scope, in
# four states from a seed of 1. Timing checks are counted and change no
# value. The sources and plusargs follow the command.
# $(1) top, $(2) include folders, $(3) library files, $(4) cache folder,
# $(5) scope, $(6) SDF file
sdf_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) $(addprefix -I,$(2)) $(addprefix -v ,$(3)) \
  --cache $(4) --threads $(THREADS) --seed 1 -sdf max:$(5)=$(6)

# True where the run's log shows every cell of the SDF file matched, no
# instance left without delays and the file read without error. The lanes
# run from RTL and take only their pin delays, which counts as partial.
# $(1) log, $(2) SDF file
sdf_annotated = { line=$$(grep -F -m 1 "[sdf] $(2) (" $(1)); cells=$$(grep -c "(CELLTYPE" $(2)); \
  printf '%s\n' "$$line" | grep -qF "cells $$cells/$$cells matched (0 not found, 0 CELLTYPE mismatch)" \
  && printf '%s\n' "$$line" | grep -qF "parse errors 0;" \
  && printf '%s\n' "$$line" | grep -qE "annotatable instances fully annotated \([0-9]+ partial, 0 not,"; }

# The testbench's verdict in a run with SDF delays. The simulator ends such
# a run with a summary line of its timing checks, after the testbench's
# last line, which the reset sweep's deliberate violations bring out.
# $(1) log
sdf_bench_verdict = grep -v -e '^- ' -e '^\[tchk\] ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
