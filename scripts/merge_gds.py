# klayout -zz -r scripts/merge_gds.py -rd level=LEVEL -rd def=DEF -rd gds=GDS
# The DEF is read with the kit's cells and SRAMs drawn from their GDS; the top
# takes the lane's GDS for its four lanes.
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
layouts = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams]
if level == "tch_top":
    lefs.append("build/tch_lane/tch_lane.lef")
    layouts.append("build/tch_lane/final.gds")

technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in layouts]

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError(f"cells without a layout: {', '.join(sorted(missing)[:10])}")
# no timestamps, so that the same DEF always gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds, save)
