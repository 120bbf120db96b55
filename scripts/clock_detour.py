#!/usr/bin/env python3
"""List the clock nets whose global-route guides run longest beyond their pins' span.

usage: clock_detour.py FOLDER [COUNT]

FOLDER is the output of scripts/channel_demand.tcl (nets.txt, cells.txt).
A net's guide length is the sum over its guide boxes on M2 and above of the
longer side less one gcell; its span is the half perimeter of its cells'
centres west of the tile row.
"""
import sys

GCELL_UM = 0.57

folder = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 20

centres = {}
with open(f"{folder}/cells.txt") as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 6:
            sys.exit(f"cells.txt: unparsed line: {line.strip()}")
        x0, y0, x1, y1 = (int(value) for value in fields[-4:])
        centres[fields[0]] = ((x0 + x1) / 2000.0, (y0 + y1) / 2000.0)
if not centres:
    sys.exit("cells.txt: no cells")

detours = []


def close(net):
    if net is None or net["type"] != "CLOCK":
        return
    points = [centres[name] for name in net["cells"] if name in centres]
    if len(points) < 2:
        return
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    length = 0.0
    for layer, x0, y0, x1, y1 in net["guides"]:
        if layer == "M1":
            continue
        side = max(x1 - x0, y1 - y0) / 1000.0
        length += max(side - GCELL_UM, 0.0)
    detours.append((length - span, length, span, net["name"], len(points)))


net = None
with open(f"{folder}/nets.txt") as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "net":
            close(net)
            net = {"name": fields[1], "type": fields[2], "cells": [], "guides": []}
        elif fields[0] == "pin":
            net["cells"].append(fields[1])
        elif fields[0] == "guide":
            net["guides"].append((fields[1], *(int(value) for value in fields[2:6])))
        elif fields[0] != "port":
            sys.exit(f"nets.txt: unparsed line: {line.strip()}")
close(net)
if not detours:
    sys.exit("nets.txt: no clock net with guides west of the tile row")

detours.sort(reverse=True)
over_50 = sum(1 for item in detours if item[0] > 50.0)
print(f"{len(detours)} clock nets west of the tile row, {over_50} with guides over 50 um beyond their span")
for extra, length, span, name, pins in detours[:count]:
    print(f"{extra:6.0f} um beyond, guides {length:5.0f} um, span {span:5.0f} um, {pins:3d} cells  {name}")
