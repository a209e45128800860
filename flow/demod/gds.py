# demod GDS: the routed DEF streamed with the kit's layer map, each cell's
# LEF abstract replaced by its drawn layout from the cell and SRAM GDS.
#   klayout -zz -r flow/demod/gds.py -rd source_def=DEF -rd target_gds=GDS
import os
import pya

platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
macros = os.environ["SRAM_MACROS"].split()

# LEF paths are given whole, so they do not count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(source_def, options)
top = layout.top_cell()

# drawn cells in place of the abstracts, by name; the libraries' cells
# that the design does not use are dropped
abstracts = {layout.cell(index).name for index in top.each_child_cell()}
drawn = pya.LoadLayoutOptions()
drawn.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
              [os.path.join(sram, "gds", macro + ".gds") for macro in macros]:
    layout.read(source, drawn)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
replaced = len([name for name in abstracts if not layout.cell(name).is_empty()])

missing = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if missing:
    raise RuntimeError("no drawn layout for " + ", ".join(sorted(missing)[:10]))

layout.write(target_gds)
print("gds: %d cells drawn from the kit, top %s, written to %s" % (replaced, top.name, target_gds))
