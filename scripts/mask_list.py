#!/usr/bin/env python3
"""Mask list of a metal-only revision"""

import argparse
import re
import sys
import time
import tomllib

import klayout.db as db

METAL_STACK = re.compile(r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])$")


def layer_names(lyp):
    with open(lyp) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>(.*?)</name>.*?<source>(\d+/\d+)", text, re.S):
        names.setdefault(tuple(int(part) for part in source.split("/")), name)
    return names


def region(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(layout.cell(top).begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--frozen", required=True, help="sign-off configuration whose [frozen] layers are held")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.frozen, "rb") as handle:
        frozen = set(tomllib.load(handle).get("frozen", {}).get("layers", []))
    if not frozen:
        sys.exit(f"mask list: FAIL, {args.frozen} holds no [frozen] layers")
    names = layer_names(args.lyp)

    # Read both layouts and list every layer that either holds
    started = time.time()
    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    for layout, path in ((before, args.before), (after, args.after)):
        if not layout.has_cell(args.top):
            sys.exit(f"mask list: FAIL, {path} has no cell {args.top}")
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    print(f"mask list: {len(layers)} layers in {args.before} and {args.after}")

    # XOR each layer, keeping the hierarchy, and class each difference
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed, faults = [], []
    for layer, datatype in layers:
        info = db.LayerInfo(layer, datatype)
        difference = region(before, args.top, info, store) ^ region(after, args.top, info, store)
        if difference.is_empty():
            continue
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        mask = name.split(".")[0]
        if mask in frozen:
            kind = "FAULT, held by the frozen table"
        elif not METAL_STACK.match(mask):
            kind = "FAULT, base layer"
        else:
            kind = "re-cut"
        area = difference.merged().area() / 1e6
        print(f"  {name:24s} {layer:4d}/{datatype:<3d} {difference.count():8d} shapes {area:12.3f} um2  {kind}")
        changed.append(mask)
        if kind != "re-cut":
            faults.append(name)
    store = None

    masks = sorted(set(changed) - {name.split(".")[0] for name in faults})
    print(f"mask list: {len(masks)} masks to re-cut: {' '.join(masks) or 'none'} ({time.time() - started:.0f} s)")
    if faults:
        print(f"mask list: FAIL, {len(faults)} layers that must not change differ: {' '.join(faults)}")
        sys.exit(1)
    print("mask list: PASS")


if __name__ == "__main__":
    main()
