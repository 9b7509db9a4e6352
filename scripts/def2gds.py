"""GDS of bifpn_neck: the final DEF streamed with the kit's cell and SRAM layouts.

Usage: python3 scripts/def2gds.py LAYOUT.def OUT.gds
"""

import os
import sys

import klayout.db as kdb

TOP = "bifpn_neck"
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
# Leaf cells of the SRAM bit arrays that carry no shapes of their own
EMPTY_ALLOWED = ("RM_IHPSG13_2P_BITKIT_16x2_", "RM_IHPSG13_1P_BITKIT_16x2_")


def kit_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    for name in SRAMS:
        lef = os.path.join(platform, "lef", name + ".lef")
        lefs.append(lef if os.path.exists(lef) else os.path.join(sram, "lef", name + ".lef"))
        gds.append(os.path.join(sram, "gds", name + ".gds"))
    missing = [path for path in lefs + gds if not os.path.exists(path)]
    if missing:
        sys.exit("def2gds: missing kit files: " + ", ".join(missing))
    return platform, lefs, gds


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform, lefs, gds = kit_paths()

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_layout_files = gds
    config.produce_fills = True

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit("def2gds: no top cell %s in %s" % (TOP, def_file))

    # Every placed cell must have come with its layout, not as an empty abstract
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            empty.append(cell.name)
    if empty:
        sys.exit("def2gds: cells without layout: " + ", ".join(sorted(empty)[:20]))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(gds_file)
    print("def2gds: wrote %s with %d cells under %s" % (gds_file, top.child_cells(), TOP))


if __name__ == "__main__":
    main()
