#!/usr/bin/env python3
# GDS read-back of the hand-off: top cell, outline, layers, labels and empty cells

import argparse
import re
import sys

import klayout.db as kdb


def layer_map(tech_file):
    """Layer names of the kit's LEF/DEF map, as {name: (layer, datatype)}."""
    with open(tech_file) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.DOTALL)
    if not block:
        raise ValueError(f"{tech_file} has no LEF/DEF layer map")
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.group(1))
    if not entries:
        raise ValueError(f"{tech_file}: the LEF/DEF layer map names no layer")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--obstruction", nargs=5, action="append", default=[],
                        metavar=("LAYER", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--pins")
    args = parser.parse_args()
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL gds: {message}")

    names = layer_map(args.tech_file)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu

    # top cell and outline
    tops = layout.top_cells()
    top_names = [cell.name for cell in tops]
    if top_names != [args.top]:
        fail(f"top cells {', '.join(top_names) or 'none'}, not the one cell {args.top}")
        return 1
    top = tops[0]
    box = top.dbbox()
    width, height = args.die
    print(f"gds: {args.gds} read, top cell {top.name}, bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if abs(box.left) > dbu or abs(box.bottom) > dbu or abs(box.right - width) > dbu or abs(box.top - height) > dbu:
        fail(f"the bounding box is not the die (0, 0) to ({width:.3f}, {height:.3f}) um")

    # Layers by their number in the kit's map, every datatype: the metal
    # of each block layer within its LEF obstruction, and the chip's
    # layers empty.
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = top.dbbox_per_layer(index)
        if not extent.empty():
            present.setdefault(info.layer, []).append((info.datatype, extent))
    for name, x0, y0, x1, y1 in args.obstruction:
        if name not in names:
            continue
        limit = kdb.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(dbu, dbu)
        outside = [f"{name} datatype {datatype}" for datatype, extent in present.get(names[name][0], [])
                   if not extent.inside(limit)]
        if outside:
            fail(f"shapes reach outside the LEF obstruction of {name}: {', '.join(outside)}")
    checked = [name for name, *_ in args.obstruction if name in names]
    if checked:
        print(f"gds: shapes on {', '.join(checked)} lie within the LEF obstructions of their layer")
    used = [name for name in args.empty if name in names and names[name][0] in present]
    for name in used:
        fail(f"shapes on {name} (layer {names[name][0]}), a layer of the chip")
    unmapped = [name for name in args.empty if name not in names]
    if unmapped:
        fail(f"the kit's layer map has no {', '.join(unmapped)}")
    elif not used:
        print(f"gds: nothing on {', '.join(args.empty)}")

    # pin labels against the LEF pins
    if args.pins:
        with open(args.pins) as handle:
            pins = {line.strip() for line in handle if line.strip()}
        label_layers = {number for name, (number, datatype) in names.items() if name.endswith(".LABEL")}
        labels = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in label_layers and info.datatype == 2:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.add(shape.text_string)
        if labels != pins:
            only_gds = sorted(labels - pins)[:3]
            only_lef = sorted(pins - labels)[:3]
            fail(f"pin labels differ from the LEF pins: only in the GDS {only_gds}, only in the LEF {only_lef}")
        else:
            print(f"gds: {len(labels)} pin labels, the LEF pins")

    # cells placed without any layout
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    empty = sorted(name for name in counts if layout.cell(name).bbox().empty())
    for name in empty:
        if name in args.black_box:
            print(f"gds: {name} is placed {counts[name]} times with no layout (a black box of the kit)")
        else:
            fail(f"{name} is placed {counts[name]} times with no layout")
    print(f"gds: {len(counts)} distinct cells placed in {top.name} (standard cells, SRAMs and vias)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
