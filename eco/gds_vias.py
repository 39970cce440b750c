#!/usr/bin/env python3
# Signal via count of a patched GDS

import argparse
import re
import sys

import klayout.db as db

from splice import SpliceError, read_lines, section, statements

# Cut layers of the kit's layer map (asap7.lyt)
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}


def lef_via_cuts(paths):
    """Cut layer and cut count of each via of the LEF"""
    vias = {}
    for path in paths:
        name = layer = None
        with open(path, encoding="latin-1") as file:
            for line in file:
                fields = line.split()
                if fields[:1] == ["VIA"]:
                    name, layer = fields[1], None
                elif name and fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif name and fields[:1] == ["RECT"] and layer in CUT_LAYERS:
                    count = vias.get(name, (layer, 0))[1]
                    vias[name] = (layer, count + 1)
                elif name and fields[:2] == ["END", name]:
                    name = None
    return vias


def def_cuts(path, vias):
    """Cuts that the NETS section of a DEF places, by layer"""
    lines = read_lines(path)
    first, last = section(lines, "NETS", path)
    counts = dict.fromkeys(CUT_LAYERS, 0)
    defined = statements(lines, *section(lines, "VIAS", path), path)
    for line in lines[first + 1:last]:
        for token in line.split():
            if token in vias:
                layer, cuts = vias[token]
                counts[layer] += cuts
            elif token in defined:
                raise SpliceError(f"{path}: signal via {token} of the VIAS section is not counted")
    return counts


def gds_cuts(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for name, number in CUT_LAYERS.items():
        index = layout.find_layer(number, 0)
        shapes = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        counts[name] = shapes
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that a patched GDS holds the signal vias that its DEF adds")
    parser.add_argument("base_def")
    parser.add_argument("base_gds")
    parser.add_argument("patched_def")
    parser.add_argument("patched_gds")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    args = parser.parse_args()

    vias = lef_via_cuts(args.lef)
    if not vias:
        raise SpliceError("no vias with cuts in the LEF")
    added = {}
    base = def_cuts(args.base_def, vias)
    patched = def_cuts(args.patched_def, vias)
    for layer in CUT_LAYERS:
        added[layer] = patched[layer] - base[layer]
    print(f"gds_vias: signal cuts added by the DEF: {' '.join(f'{k} {v:+d}' for k, v in added.items() if v)}")

    before = gds_cuts(args.base_gds)
    after = gds_cuts(args.patched_gds)
    faults = 0
    for layer in CUT_LAYERS:
        expected = before[layer] + added[layer]
        verdict = "as expected" if after[layer] == expected else f"EXPECTED {expected}"
        print(f"gds_vias: {layer} {before[layer]} cuts in the base GDS, {after[layer]} patched, {verdict}")
        faults += after[layer] != expected
        if patched[layer] and after[layer] < patched[layer]:
            print(f"gds_vias: {layer} has fewer cuts in the GDS than the DEF's signal vias")
            faults += 1
    if faults:
        print(f"gds_vias: FAIL, {faults} layers differ")
        sys.exit(1)
    print("gds_vias: PASS")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"gds_vias: FAIL, {error}")
        sys.exit(1)
