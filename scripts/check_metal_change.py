#!/usr/bin/env python3
"""Checks that a changed layout differs from its base in metal alone."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a change in metal may touch. Cont is a front-end layer here: it is
# drawn with the devices, so a change of it is no metal change.
METAL_LAYERS = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}


def fail(message):
    print(f"FAIL  {message}")


def kit_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            layer, datatype = (int(part) for part in source.split("/"))
            names[(layer, datatype)] = name
    if not names:
        raise SystemExit(f"FAIL  no layer names in {path}")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"FAIL  {path} cannot be read: {error}")
    if layout.cells() == 0:
        raise SystemExit(f"FAIL  {path} holds no cell")
    return layout


# SHAPES AND INSTANCES BY CELL
def cell_contents(layout):
    shapes = {}
    instances = {}
    reach = {}
    for cell in layout.each_cell():
        per_layer = {}
        for index in layout.layer_indexes():
            own = cell.shapes(index)
            if not own.is_empty():
                info = layout.get_info(index)
                per_layer[(info.layer, info.datatype)] = collections.Counter(str(shape) for shape in own.each())
        shapes[cell.name] = per_layer
        instances[cell.name] = collections.Counter(
            f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}"
            for instance in cell.each_inst())
        reach[cell.name] = {
            (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    return shapes, instances, reach


def compare_gds(base_path, changed_path, names):
    base = read_layout(base_path)
    changed = read_layout(changed_path)
    ok = True
    base_top = [cell.name for cell in base.top_cells()]
    changed_top = [cell.name for cell in changed.top_cells()]
    if base_top != changed_top:
        fail(f"top cells differ: {base_top} against {changed_top}")
        ok = False

    base_shapes, base_instances, base_reach = cell_contents(base)
    changed_shapes, changed_instances, changed_reach = cell_contents(changed)
    added = collections.Counter()
    removed = collections.Counter()
    moved_instances = collections.Counter()
    cells_changed = collections.defaultdict(set)

    for name in sorted(set(base_shapes) | set(changed_shapes)):
        if name not in base_shapes or name not in changed_shapes:
            side = "changed" if name not in base_shapes else "base"
            layers = (changed_shapes if side == "changed" else base_shapes)[name]
            print(f"cell {name} is only in the {side} GDS")
            for layer, counts in layers.items():
                (added if side == "changed" else removed)[layer] += sum(counts.values())
                cells_changed[layer].add(name)
            continue
        for layer in set(base_shapes[name]) | set(changed_shapes[name]):
            before = base_shapes[name].get(layer, collections.Counter())
            after = changed_shapes[name].get(layer, collections.Counter())
            plus = sum((after - before).values())
            minus = sum((before - after).values())
            if plus or minus:
                added[layer] += plus
                removed[layer] += minus
                cells_changed[layer].add(name)
        instance_plus = changed_instances[name] - base_instances[name]
        instance_minus = base_instances[name] - changed_instances[name]
        for text, count in list(instance_plus.items()) + list(instance_minus.items()):
            child = text.split(" ", 1)[0]
            print(f"instance in {name} {'added' if text in instance_plus else 'removed'}: {text}")
            reached = (changed_reach if text in instance_plus else base_reach).get(child, set())
            for layer in reached:
                moved_instances[layer] += count
                cells_changed[layer].add(name)

    layers = sorted(set(added) | set(removed) | set(moved_instances))
    print(f"{'layer':>8}  {'name':<22} {'added':>7} {'removed':>7} {'instances':>9}  cells")
    for layer in layers:
        name = names.get(layer, "unknown")
        print(f"{layer[0]:>5}/{layer[1]:<2}  {name:<22} {added[layer]:>7} {removed[layer]:>7} "
              f"{moved_instances[layer]:>9}  {', '.join(sorted(cells_changed[layer]))}")
    for layer in layers:
        name = names.get(layer, "unknown")
        if name.split(".")[0] not in METAL_LAYERS:
            fail(f"{name} ({layer[0]}/{layer[1]}) differs, and it is no metal or via layer")
            ok = False
    if not layers:
        print("no layer differs")
    return ok


# DEF SECTIONS
def def_section(path, section):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise SystemExit(f"FAIL  {path} cannot be read: {error}")
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL  {path} has no {section} section")
    entries = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            entries[words[1]] = " ".join(words[2:])
    return entries


def compare_def(base_path, changed_path):
    ok = True
    for section, what in (("COMPONENTS", "instance"), ("PINS", "port")):
        base = def_section(base_path, section)
        changed = def_section(changed_path, section)
        differ = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
        print(f"{section.lower()}: {len(base)} in the base, {len(changed)} changed, {len(differ)} differ")
        for name in differ[:10]:
            fail(f"{what} {name}: '{base.get(name, 'absent')}' against '{changed.get(name, 'absent')}'")
        if differ:
            ok = False

    base = def_section(base_path, "NETS")
    changed = def_section(changed_path, "NETS")
    pins = {}
    for side, nets in (("base", base), ("changed", changed)):
        pins[side] = {name: " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", text.split("+")[0])))
                      for name, text in nets.items()}
    reconnected = sorted(name for name in set(pins["base"]) | set(pins["changed"])
                         if pins["base"].get(name) != pins["changed"].get(name))
    rewired = sorted(name for name in set(base) | set(changed)
                     if base.get(name, "").partition("+")[2] != changed.get(name, "").partition("+")[2])
    print(f"nets with other pins: {len(reconnected)}")
    for name in reconnected:
        print(f"  {name}: ({pins['base'].get(name, 'absent')}) -> ({pins['changed'].get(name, 'absent')})")
    print(f"nets with other wires: {len(rewired)}")
    for name in rewired[:20]:
        print(f"  {name}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("changed_gds")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("BASE", "CHANGED"), required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    arguments = parser.parse_args()

    names = kit_layer_names(arguments.layers)
    gds_ok = compare_gds(arguments.base_gds, arguments.changed_gds, names)
    def_ok = compare_def(*arguments.defs)
    if gds_ok and def_ok:
        print("metal change: PASS")
        return 0
    print("metal change: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
