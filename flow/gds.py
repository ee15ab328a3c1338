"""Stream the routed DEF of idc_chip to GDS with the layouts of its cells, pads and memories."""

import argparse
import os
import re
import sys

import klayout.db as db

MEMORIES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# The memories' own GDS holds these bit-cell frames empty.
EMPTY_IN_KIT = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_"
    r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?"
)


def view(platform, kit, kind, name, kit_folder):
    # The open flow's platform first and the kit otherwise, as the layout scripts pick LEFs
    path = os.path.join(platform, kind, name)
    if os.path.exists(path):
        return path
    return os.path.join(kit, kit_folder, kind, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="idc_chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    lef_files = [
        view(platform, kit, "lef", "sg13g2_tech.lef", "sg13g2_stdcell"),
        view(platform, kit, "lef", "sg13g2_stdcell.lef", "sg13g2_stdcell"),
        view(platform, kit, "lef", "sg13g2_io.lef", "sg13g2_io"),
    ] + [view(platform, kit, "lef", f"{memory}.lef", "sg13g2_sram") for memory in MEMORIES]
    gds_files = [
        view(platform, kit, "gds", "sg13g2_stdcell.gds", "sg13g2_stdcell"),
        view(platform, kit, "gds", "sg13g2_io.gds", "sg13g2_io"),
    ] + [view(platform, kit, "gds", f"{memory}.gds", "sg13g2_sram") for memory in MEMORIES]

    # The LEF paths are given in full: relative ones would count from the DEF's folder,
    # and a GDS streamed without them loses its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every cell below the top must come with its layout.
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
        and not EMPTY_IN_KIT.fullmatch(layout.cell(index).name)
    )
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    # Only the top and what it calls are written, so the libraries' unused cells stay out.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(list(top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
