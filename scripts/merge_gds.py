import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# layer map, units and DEF options of the platform's KLayout technology, with the LEF files named here
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
)]

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
masters = set()
for lef in lefdef.lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))

# each standard cell takes its drawn layout from the kit. The two macros have none and keep their LEF view,
# pins and outline, as black boxes.
cell_names = {layout.cell(index).name for index in top.each_child_cell()} & masters
replaced = set()
for flavour in ("L", "R", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    for name in sorted(cell_names - replaced):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)

missing = sorted(name for name in cell_names - replaced if not name.startswith(("fakeram", "fakeregfile")))
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")
print(f"merge_gds: {len(replaced)} cells from the kit, {len(cell_names - replaced)} macros as black boxes")
layout.write(gds_path)
