"""Stream the routed DEF to GDS with KLayout, with the cell and SRAM layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"
CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}


def read_def(def_file, tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # The technology file's LEF paths count from the DEF's folder, and a LEF that is not found costs
    # only a warning and the vias of every net. The LEFs are given here with absolute paths instead.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_layouts(layout, top_name, gds_files):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: no cell {top_name} in the DEF")

    # Cells from the LEF abstracts are emptied and then filled from the GDS files. The SRAMs share
    # some bit-cell names, so a later file replaces an earlier one's cell of the same name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in gds_files:
        layout.read(gds, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    return merged


def count_def_vias(def_file):
    """Vias placed by the NETS and SPECIALNETS sections, with DO arrays expanded."""
    # The writer wraps long statements and stacks vias on one point ("( x y ) L1M1_PR_MR M1M2_PR"),
    # so each section is read as one stream of words, and a via is a name after a point or a via.
    counts = {"NETS": 0, "SPECIALNETS": 0}
    names = set()
    keywords = {"RECT", "NEW", "MASK", "VIRTUAL", "SHAPE", "DO", "BY", "STEP", "(", ")", "+", ";", "-"}
    with open(def_file) as handle:
        text = handle.read()
    for section in counts:
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}", start)
        if start < 0 or end < 0:
            continue
        words = text[start:end].split()
        after_point = False
        for index, word in enumerate(words):
            if word == ")":
                after_point = True
                continue
            if not after_point or word in keywords or word.lstrip("-").isdigit() or word == "*":
                after_point = False
                continue
            names.add(word)
            rows = columns = 1
            if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                rows, columns = int(words[index + 2]), int(words[index + 4])
            counts[section] += rows * columns
    return counts, names


def check(gds_file, top_name, def_file, macros):
    """Read the written file back and hold it to the DEF."""
    layout = db.Layout()
    layout.read(gds_file)
    errors = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        errors.append(f"top cells are {tops}, expected only {top_name}")
    top = layout.cell(top_name)

    for cell in layout.each_cell():
        if cell.is_empty():
            errors.append(f"cell {cell.name} is empty")

    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + instance.size()
    for macro in macros:
        if used.get(macro, 0) == 0:
            errors.append(f"no instance of {macro}")
        elif layout.cell(macro).bbox().empty():
            errors.append(f"{macro} has no layout")

    # Every via of the DEF is a placed via cell with cut shapes in the GDS.
    def_counts, def_via_names = count_def_vias(def_file)
    def_vias = sum(def_counts.values())
    gds_vias = 0
    for name, number in used.items():
        if not name.startswith(VIA_PREFIX):
            continue
        gds_vias += number
        cell = layout.cell(name)
        cuts = 0
        for layer, datatype in CUT_LAYERS.values():
            index = layout.find_layer(layer, datatype)
            if index is not None:
                cuts += cell.shapes(index).size()
        if cuts == 0:
            errors.append(f"via cell {name} has no cut")
    missing = {name for name in def_via_names if layout.cell(VIA_PREFIX + name) is None}
    if missing:
        errors.append(f"vias of the DEF without a cell: {sorted(missing)[:10]}")
    print(f"stream: {def_counts['NETS']} signal and {def_counts['SPECIALNETS']} supply vias in the DEF, "
          f"{gds_vias} via cells placed in {top_name}")
    if gds_vias != def_vias:
        errors.append(f"the GDS places {gds_vias} vias and the DEF {def_vias}")
    if def_counts["NETS"] == 0:
        errors.append("the DEF has no signal vias, so it is not routed")

    print(f"stream: {len(used)} cells placed, " + ", ".join(f"{macro} x{used.get(macro, 0)}" for macro in macros))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    merged = merge_layouts(layout, args.top, args.gds)

    # The file gets its own name only once the checks pass, so that make never takes a bad one as done.
    partial = args.out + ".partial"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(partial, save)
    errors = check(partial, args.top, args.def_file, args.macro)
    for error in errors:
        print(f"stream: ERROR {error}")
    if errors:
        sys.exit(1)
    os.replace(partial, args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
