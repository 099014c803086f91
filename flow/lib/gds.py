# Stream out the layout

import pya

# Arguments arrive as KLayout globals: def_file, gds_file, lyt_file, lef_files, cell_gds
tech = pya.Technology()
tech.load(lyt_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"flow: reading {def_file}")
layout.read(def_file, options)

# Put each cell's own layout in place of its LEF view
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split():
    print(f"flow: merging {path}")
    layout.read(path, merge)

layout.write(gds_file)
print(f"flow: wrote {gds_file}")
