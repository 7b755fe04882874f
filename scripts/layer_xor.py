#!/usr/bin/env python3
"""Compare a respin GDS with its base, layer by layer, for a metal-only change.

Usage: layer_xor.py BASE RESPIN TOP [--tech LYT] [--extra-layer L/D=NAME ...] [--tile UM] [--threads N]
"""
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers of a metal-only respin, with every purpose the kit gives them
ALLOWED = ("mcon", "met1", "met2", "met3", "met4", "via", "via2", "via3")


class Failure(Exception):
    pass


def kit_layer_names(tech_file):
    try:
        tech = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the technology file {tech_file}: {error}")
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise Failure(f"{tech_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(tech_file), properties_name.strip())
    try:
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {properties_file}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if not source or not name:
            continue
        pair = (int(source.group(1)), int(source.group(2)))
        if pair in names and names[pair] != name and is_allowed(names[pair]) != is_allowed(name):
            raise Failure(f"{pair[0]}/{pair[1]} is both {names[pair]} and {name} in {properties_file}")
        names.setdefault(pair, name)

    for layer in ALLOWED:
        if layer + ".drawing" not in names.values():
            raise Failure(f"{properties_file} has no {layer}.drawing")
    return properties_file, names


def is_allowed(name):
    return name.split(".")[0] in ALLOWED


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    if not top.is_top():
        raise Failure(f"{top_name} is not a top cell in {path}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        raise Failure(f"{path} has top cells besides {top_name}: {' '.join(sorted(others)[:5])}")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.tiles = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj:
            self.area += obj
            if tile.width() < 10**9:
                self.tiles.append(tile)


def xor_areas(base, base_top, respin, respin_top, pairs, tile_size, threads):
    base_layers = layer_indexes(base)
    respin_layers = layer_indexes(respin)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_size, tile_size)

    # a layer missing from one side is compared against nothing
    sums = {}
    script = []
    for number, pair in enumerate(pairs):
        for side, layout, top, layers in (("a", base, base_top, base_layers), ("b", respin, respin_top, respin_layers)):
            if pair in layers:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layers[pair]))
            else:
                processor.input(f"{side}{number}", db.Region())
        sums[pair] = AreaSum()
        processor.output(f"o{number}", sums[pair])
        # _tile is nil when the extent fits into one tile
        script.append(f"_output(o{number}, _tile ? (a{number} ^ b{number}).area(_tile.bbox) : (a{number} ^ b{number}).area)")
    processor.queue(";\n".join(script))
    processor.execute("layer xor")
    return sums


def labels(layout, top, index):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def label_differences(base, base_top, respin, respin_top, pairs):
    base_layers = layer_indexes(base)
    respin_layers = layer_indexes(respin)
    counts = {}
    for pair in pairs:
        base_labels = labels(base, base_top, base_layers[pair]) if pair in base_layers else collections.Counter()
        respin_labels = labels(respin, respin_top, respin_layers[pair]) if pair in respin_layers else collections.Counter()
        counts[pair] = sum((base_labels - respin_labels).values()) + sum((respin_labels - base_labels).values())
    return counts


def main():
    parser = argparse.ArgumentParser(description="layer XOR of a respin GDS against its base")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("top")
    parser.add_argument("--tech", metavar="LYT")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME")
    parser.add_argument("--tile", type=float, default=250.0, metavar="UM")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()
    start = time.time()

    # layer names and classes
    tech_file = options.tech
    if not tech_file:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set and no --tech is given")
        tech_file = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.lyt")
    properties_file, names = kit_layer_names(tech_file)
    declared = {}
    for extra in options.extra_layer:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", extra)
        if not match:
            raise Failure(f"cannot parse --extra-layer {extra}")
        pair = (int(match.group(1)), int(match.group(2)))
        if pair in names:
            raise Failure(f"--extra-layer {extra}: the kit names {pair[0]}/{pair[1]} {names[pair]}")
        declared[pair] = match.group(3)

    print(f"layer-xor: base {options.base}")
    print(f"layer-xor: respin {options.respin}")
    print(f"layer-xor: layer names from {properties_file} ({len(names)} layer/datatype pairs)")
    groups = collections.defaultdict(list)
    for pair, name in sorted(names.items()):
        if is_allowed(name):
            groups[name.split(".")[0]].append(f"{pair[0]}/{pair[1]}")
    print("layer-xor: may differ (every kit purpose of mcon, met1 to met4, via to via3):")
    for layer in ALLOWED:
        print(f"layer-xor:   {layer:<5} {' '.join(groups[layer])}")
    print("layer-xor: every other layer/datatype must stay")
    for pair, name in sorted(declared.items()):
        print(f"layer-xor: {pair[0]}/{pair[1]} is not in the kit table, declared as {name} (must stay)")
    sys.stdout.flush()

    # both databases
    base, base_top = read_layout(options.base, options.top)
    respin, respin_top = read_layout(options.respin, options.top)
    if abs(base.dbu - respin.dbu) > 1e-9:
        raise Failure(f"database units differ: {base.dbu} and {respin.dbu} um")
    base_pairs = set(layer_indexes(base))
    respin_pairs = set(layer_indexes(respin))
    pairs = sorted(base_pairs | respin_pairs)
    read_time = time.time() - start

    sums = xor_areas(base, base_top, respin, respin_top, pairs, options.tile, options.threads)
    label_counts = label_differences(base, base_top, respin, respin_top, pairs)

    # table
    print()
    print(f"{'layer':<8} {'name':<18} {'class':<8} {'in':<7} {'xor_um2':>16} {'labels':>7}  result")
    misses = []
    unknown = []
    allowed_changes = []
    for pair in pairs:
        layer = f"{pair[0]}/{pair[1]}"
        name = names.get(pair) or declared.get(pair) or "-"
        if pair in names:
            kind = "allowed" if is_allowed(name) else "stay"
        elif pair in declared:
            kind = "stay"
        else:
            kind = "unknown"
            unknown.append(layer)
        presence = "both" if pair in base_pairs and pair in respin_pairs else ("base" if pair in base_pairs else "respin")
        area = sums[pair].area * base.dbu * base.dbu
        differs = sums[pair].area > 0 or label_counts[pair] > 0 or presence != "both"
        if not differs:
            result = "same"
        elif kind == "allowed":
            result = "differs, allowed"
            allowed_changes.append(f"{layer} {name}")
        else:
            result = "MISS"
            misses.append((layer, name, area, label_counts[pair], presence, sums[pair].tiles))
        print(f"{layer:<8} {name:<18} {kind:<8} {presence:<7} {area:>16.6f} {label_counts[pair]:>7}  {result}")
    print()

    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(f"layer-xor: {len(pairs)} layer/datatype pairs, tiles of {options.tile:g} um on {options.threads} threads, "
          f"{read_time:.0f} s to read, {time.time() - start:.0f} s in all, peak memory {usage:.2f} GB")
    for layer, name, area, label_count, presence, tiles in misses:
        where = " ".join(str(tile.to_dtype(base.dbu)) for tile in tiles[:3])
        only = "" if presence == "both" else f", present in {presence} only"
        print(f"layer-xor: MISS {layer} {name} differs by {area:.6f} um2 and {label_count} labels{only}"
              + (f", in tiles {where}" if where else ""))
    for layer in unknown:
        print(f"layer-xor: FAIL {layer} is neither in the kit layer table nor declared")
    if misses:
        print(f"layer-xor: MISS {len(misses)} layers that must stay differ: "
              + ", ".join(f"{layer} {name}" for layer, name, *rest in misses))
        return 1
    if unknown:
        print(f"layer-xor: FAIL {len(unknown)} unknown layers: {' '.join(unknown)}")
        return 2
    if allowed_changes:
        print(f"layer-xor: ok, only allowed layers differ: {', '.join(allowed_changes)}")
    else:
        print("layer-xor: ok, no layer differs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"layer-xor: FAIL {failure}")
        sys.exit(2)
    except Exception as error:
        print(f"layer-xor: FAIL stopped on {type(error).__name__}: {error}")
        sys.exit(2)
