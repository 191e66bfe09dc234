# ==========================================================================
# stream.py
# GDS of a routed DEF with the kit's cell layouts
# ==========================================================================

# Run by KLayout in batch mode, with the settings given as -rd variables:
# def_file, gds_file, top, tech_file, map_file, lef_files and
# layout_files (the last two separated by blanks).

import sys

import pya

# --------------------------------------------------------------------------
# Reader settings
# --------------------------------------------------------------------------

lefs = lef_files.split()
layouts = layout_files.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# Every path is given whole, because the technology file would otherwise
# look for LEF files beside the DEF and drop the vias without an error.
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts

# --------------------------------------------------------------------------
# Read and merge
# --------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"stream: the DEF gives the top cells {tops}, expected {top}")

# A cell that no layout file holds stays an empty ghost, which would pass
# the merge silently and fail only in the decks.
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# The file name may end in a work suffix, so the format is named. The
# date is left out, so that the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: {gds_file}, top cell {top}, {layout.cells()} cells")
