# GDS merge

import os
import sys

import klayout.db as db

def_file, gds_out = sys.argv[1], sys.argv[2]
view_dir = sys.argv[3] if len(sys.argv) > 3 else "build/views"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
masters = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Take the kit's layer map and reader options
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef/sky130_fd_sc_hd_merged.lef")]
config.lef_files += [os.path.abspath(os.path.join(view_dir, f"{master}.lef")) for master in masters]

# Take every cell and macro from its GDS, never from its LEF abstract
libraries = []
for path in [os.path.join(platform, "gds/sky130_fd_sc_hd.gds")] + [os.path.join(sram_dir, f"gds/{master}.gds") for master in masters]:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds_merge: read {path}")
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fail on any cell that stayed an abstract
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name != top.name:
        missing.append(cell.name)
if missing:
    print(f"gds_merge: {len(missing)} cells have no layout: {sorted(missing)[:10]}")
    sys.exit(1)

layout.write(gds_out)
print(f"gds_merge: wrote {gds_out}, top cell {top.name}, {len(list(top.called_cells()))} cells")
