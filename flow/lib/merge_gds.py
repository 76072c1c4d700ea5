# ============================================================================
# merge_gds.py         Final DEF and cell GDS merged into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the kit's technology file. Its own
    # LEF list is relative to wherever the DEF lies, so the LEFs are given
    # here in full, or the vias of the DEF would be lost without an error.
    # The reader takes a relative LEF path from the DEF's folder, and makes
    # an empty stand-in for a macro that it can't find. A mirrored instance
    # of such a stand-in lands a block's width away from its place.
    missing = [lef for lef in args.lef if not os.path.isfile(lef)]
    if missing:
        sys.exit(f"merge_gds: LEF not found: {' '.join(missing)}")
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")
    lef_macros = set()
    for lef in args.lef:
        with open(lef) as text:
            lef_macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
    stand_ins = sorted({inst.cell.name for inst in top.each_inst()
                        if not inst.cell.name.startswith("VIA_") and not inst.cell.name.endswith("_DEF_FILL")}
                       - lef_macros)
    if stand_ins:
        sys.exit(f"merge_gds: no LEF macro for {' '.join(stand_ins)}")

    # Cells drawn from their LEF abstracts are emptied and take their GDS
    # instead. Vias and fill that the DEF itself made are kept.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only what the top cell uses goes out.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} stays empty, it has no GDS in the kit")
        else:
            print(f"merge_gds: error: {cell.name} has no GDS")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: error: {cell.name} is placed nowhere")
            errors += 1

    # A DEF read without the technology LEF loses the router's vias with
    # warnings only, so at least one via of the given LEFs must be drawn.
    lef_vias = set()
    for lef in args.lef:
        with open(lef) as text:
            lef_vias.update(re.findall(r"^VIA\s+(\S+)", text.read(), re.MULTILINE))
    drawn = {cell.name[len("VIA_"):] for cell in merged.each_cell() if cell.name.startswith("VIA_")}
    if not lef_vias & drawn:
        print("merge_gds: error: none of the LEF vias is drawn, the router's vias were lost")
        errors += 1

    if errors:
        sys.exit(f"merge_gds: {errors} errors, {args.out} not written")
    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
