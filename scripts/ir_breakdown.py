#!/usr/bin/env python3
# IR drop breakdown of one supply net

import argparse
import heapq
import re
import sys

import numpy as np

CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
LEVELS = [
    ("bump feed", "M9 under the pad"),
    ("M9", "M9 straps"),
    ("V8", "M8 to M9 vias"),
    ("M8", "M8 straps"),
    ("stack", "M8 down to M5: V7, M7, V6, M6, V5"),
    ("M5", "M5 straps"),
    ("pin", "V4 and M4: macro pins, or V3 to M1: rails"),
]


def level_of(first, second, inside_pad):
    layers = sorted({first, second})
    if layers == ["M9"]:
        return "bump feed" if inside_pad else "M9"
    if layers == ["M8", "M9"]:
        return "V8"
    if layers == ["M8"]:
        return "M8"
    if layers in (["M7", "M8"], ["M7"], ["M6", "M7"], ["M6"], ["M5", "M6"]):
        return "stack"
    if layers == ["M5"]:
        return "M5"
    return "pin"


def read_network(path):
    names = {}
    first, second, ohms = [], [], []
    for line in open(path):
        if not line.startswith("R"):
            continue
        fields = line.split()
        for name in fields[1:3]:
            if name not in names:
                names[name] = len(names)
        first.append(names[fields[1]])
        second.append(names[fields[2]])
        ohms.append(float(fields[3][2:]))
    if not ohms:
        sys.exit(f"no resistors in {path}")
    return names, np.array(first), np.array(second), np.array(ohms)


def bare(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of scripts/ir_estimate.tcl for one net")
    parser.add_argument("net")
    parser.add_argument("--voltage", help="instance voltages to place the sinks by (default: the folder's)")
    parser.add_argument("--bumps", default="flow/iocb/bumps.toml")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--instance", help="follow this instance's pin instead of the worst")
    args = parser.parse_args()
    net = args.net
    ground = net == "VSS"
    voltage_file = args.voltage or f"{args.folder}/{net}.voltage.csv"

    # Read the network that write_pg_spice wrote
    print(f"breakdown: reading {args.folder}/{net}.sp", flush=True)
    names, first, second, ohms = read_network(f"{args.folder}/{net}.sp")
    count = len(names)
    layer = [""] * count
    where = np.zeros((count, 2), dtype=np.int64)
    for name, index in names.items():
        kind, metal, x, y = name.rsplit("_", 3)
        layer[index] = metal
        where[index] = (int(x), int(y))
    print(f"breakdown: {count} nodes, {len(ohms)} resistors", flush=True)

    # Merge nodes joined by the solver's 1 mOhm pin links, which would stall the iteration
    parent = np.arange(count)

    def root_of(index):
        top = index
        while parent[top] != top:
            top = parent[top]
        while parent[index] != top:
            parent[index], index = top, parent[index]
        return top

    for edge in np.where(ohms < 0.01)[0]:
        a, b = root_of(first[edge]), root_of(second[edge])
        if a != b:
            parent[b] = a
    root = np.array([root_of(index) for index in range(count)])
    keep = (ohms >= 0.01) & (root[first] != root[second])
    a, b, conductance = root[first[keep]], root[second[keep]], 1.0 / ohms[keep]

    # Fix the feed squares at the supply
    fixed = np.zeros(count, dtype=bool)
    on_m9 = np.array([metal == "M9" for metal in layer])
    feeds = [tuple(map(int, line.split())) for line in open(f"{args.folder}/{net}.feeds.txt")]
    for left, bottom, right, top in feeds:
        fixed |= on_m9 & (where[:, 0] >= left) & (where[:, 0] <= right) & \
            (where[:, 1] >= bottom) & (where[:, 1] <= top)
    if not fixed.any():
        sys.exit("no node lies in a feed square")
    level = 0.0 if ground else args.supply
    pinned = np.zeros(count, dtype=bool)
    pinned[root[fixed]] = True

    # Draw each instance's current at its pin node
    watts = {}
    for number, line in enumerate(open(f"{args.folder}/{net}.power.tsv"), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"{net}.power.tsv line {number}: expected an instance and its power")
        watts[bare(fields[0])] = float(fields[1])
    pin_nodes = {}
    for name, index in names.items():
        if name.startswith("ITermNode"):
            pin_nodes[tuple(where[index])] = index
    injected = np.zeros(count)
    instance_node = {}
    drawn = 0.0
    rows = open(voltage_file).read().splitlines()[1:]
    for number, row in enumerate(rows, 2):
        fields = row.split(",")
        if len(fields) != 6:
            sys.exit(f"{voltage_file} line {number}: expected six fields")
        instance, terminal, metal, x, y, volts = fields
        node = pin_nodes.get((round(float(x) * 1000), round(float(y) * 1000)))
        if node is None:
            sys.exit(f"no pin node for {instance} at ({x}, {y})")
        instance_node[instance] = (node, float(volts))
        current = watts.get(bare(instance), 0.0) / args.supply
        injected[root[node]] += current if ground else -current
        drawn += current
    print(f"breakdown: {drawn * 1e3:.2f} mA drawn at {len(rows)} pins, fed at {len(feeds)} squares", flush=True)

    # Solve by conjugate gradients with a diagonal preconditioner
    diagonal = np.bincount(a, conductance, count) + np.bincount(b, conductance, count)

    def apply(vector):
        return diagonal * vector - np.bincount(a, conductance * vector[b], count) \
            - np.bincount(b, conductance * vector[a], count)

    boundary = np.where(pinned, level, 0.0)
    free = (~pinned) & (diagonal > 0)
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    residual = np.where(free, injected - apply(boundary), 0.0)
    solution = np.zeros(count)
    step = inverse * residual
    product = residual @ step
    start = np.sqrt(residual @ residual)
    iteration_limit = 100000
    for iteration in range(iteration_limit):
        image = np.where(free, apply(step), 0.0)
        alpha = product / (step @ image)
        solution += alpha * step
        residual -= alpha * image
        if np.sqrt(residual @ residual) < 1e-10 * start:
            break
        if iteration % 500 == 0:
            print(f"breakdown: iteration {iteration}, residual {np.sqrt(residual @ residual) / start:.1e}", flush=True)
        scaled = inverse * residual
        next_product = residual @ scaled
        step = scaled + (next_product / product) * step
        product = next_product
    else:
        sys.exit(f"no convergence in {iteration_limit} iterations")
    voltage = (solution + boundary)[root]
    print(f"breakdown: solved in {iteration + 1} iterations", flush=True)

    # Compare with the analysis's own instance voltages
    differences = [abs(voltage[node] - volts) for node, volts in instance_node.values()]
    print(f"breakdown: largest difference from {voltage_file}: {max(differences) * 1e6:.1f} uV")

    # Find the worst instance, or the one asked for
    def drop_at(node):
        return (voltage[node] - level) if ground else (level - voltage[node])

    worst_instance = max(instance_node, key=lambda name: drop_at(instance_node[name][0]))
    followed_instance = worst_instance
    if args.instance:
        matches = [name for name in instance_node if bare(name) == bare(args.instance)]
        if not matches:
            sys.exit(f"no pin of {args.instance} on {net}")
        followed_instance = matches[0]
    worst_drop = drop_at(instance_node[worst_instance][0])
    print(f"\nworst: {worst_instance}, {worst_drop * 1e3:.3f} mV, {worst_drop / args.supply * 100:.3f}% of {args.supply} V")
    followed = instance_node[followed_instance][0]
    followed_x, followed_y = where[followed] / 1000.0
    total = drop_at(followed)
    print(f"\nfollowed: {followed_instance} at ({followed_x:.2f}, {followed_y:.2f}) um, {total * 1e3:.3f} mV, "
          f"{total / args.supply * 100:.3f}% of {args.supply} V")

    # Find the nearest bump of the net
    bumps = []
    for match in re.finditer(r"# bump (\S+) +(\S+) +at \(([\d.]+), ([\d.]+)\)", open(args.bumps).read()):
        if match.group(2) == net:
            bumps.append((match.group(1), float(match.group(3)), float(match.group(4))))
    pad_match = re.search(r"with (\d+) um pads", open(args.bumps).read())
    half_pad = float(pad_match.group(1)) / 2.0 if pad_match else 8.0
    label, bump_x, bump_y = min(bumps, key=lambda bump: (bump[1] - followed_x) ** 2 + (bump[2] - followed_y) ** 2)
    print(f"nearest {net} bump: {label} at ({bump_x:.2f}, {bump_y:.2f}) um")

    # Follow the path of least resistance from the followed node to that bump's feed squares
    inside = fixed & (np.abs(where[:, 0] / 1000.0 - bump_x) <= half_pad) & \
        (np.abs(where[:, 1] / 1000.0 - bump_y) <= half_pad)
    neighbours = [[] for _ in range(count)]
    for edge in range(len(ohms)):
        neighbours[first[edge]].append((second[edge], edge))
        neighbours[second[edge]].append((first[edge], edge))
    distance = {followed: 0.0}
    came = {}
    queue = [(0.0, followed)]
    target = None
    while queue:
        length, node = heapq.heappop(queue)
        if inside[node]:
            target = node
            break
        if length > distance[node]:
            continue
        for other, edge in neighbours[node]:
            candidate = length + ohms[edge]
            if candidate < distance.get(other, float("inf")):
                distance[other] = candidate
                came[other] = (node, edge)
                heapq.heappush(queue, (candidate, other))
    if target is None:
        sys.exit(f"no path from the followed node to bump {label}")
    path = [target]
    while path[-1] != followed:
        path.append(came[path[-1]][0])

    # Share the drop out by level along the path, from the bump down
    spent = {name: 0.0 for name, text in LEVELS}
    cuts = {}
    for upper, lower in zip(path, path[1:]):
        pad = abs(where[upper][0] / 1000.0 - bump_x) <= half_pad and \
            abs(where[upper][1] / 1000.0 - bump_y) <= half_pad and \
            abs(where[lower][0] / 1000.0 - bump_x) <= half_pad and \
            abs(where[lower][1] / 1000.0 - bump_y) <= half_pad
        spent[level_of(layer[upper], layer[lower], pad)] += drop_at(lower) - drop_at(upper)
    print(f"\n{'level':<10} {'mV':>7} {'share':>6}  on the path from bump {label}")
    for name, text in LEVELS:
        print(f"{name:<10} {spent[name] * 1e3:7.3f} {spent[name] / total * 100:5.1f}%  {text}")
    print(f"{'total':<10} {sum(spent.values()) * 1e3:7.3f}")

    print("\nlayer changes on the path (node, drop in mV):")
    previous = None
    for node in path:
        if layer[node] != previous:
            print(f"  {layer[node]:<3} ({where[node][0] / 1000:.3f}, {where[node][1] / 1000:.3f})  {drop_at(node) * 1e3:7.3f}")
            previous = layer[node]

    # Count the cuts from the followed pin's shapes to the layer above, for a macro's pin
    # A cut is counted as the solver weighs it, one cut's resistance over the via's, so a bar
    # cut of the kit's longer cut classes counts as several.
    links = [other for other, edge in neighbours[followed] if ohms[edge] < 0.01]
    shape_layers = sorted({layer[node] for node in links})
    print(f"\npin node joins {len(links)} shapes on {', '.join(shape_layers)}")
    if "M1" not in shape_layers and "M2" not in shape_layers:
        seen = set(links)
        waiting = list(links)
        cuts = {}
        while waiting:
            node = waiting.pop()
            for other, edge in neighbours[node]:
                if ohms[edge] < 0.01:
                    continue
                if layer[other] == layer[node]:
                    if other not in seen:
                        seen.add(other)
                        waiting.append(other)
                    continue
                cut = f"V{min(int(layer[node][1:]), int(layer[other][1:]))}"
                key = f"{layer[node]} to {layer[other]}"
                cuts[key] = cuts.get(key, 0) + round(CUT_OHMS[cut] / ohms[edge])
        for key, number in sorted(cuts.items()):
            print(f"  {key}: {number} cuts by resistance")

    # Map the worst drop of each tile around the followed node
    tile = args.tile
    first_column = max(int(followed_x // tile) - 3, 0)
    first_row = max(int(followed_y // tile) - 2, 0)
    tiles = {}
    for node, volts in instance_node.values():
        key = (int(where[node][0] / 1000 // tile), int(where[node][1] / 1000 // tile))
        tiles[key] = max(tiles.get(key, 0.0), drop_at(node))
    print(f"\nworst instance drop in mV by {tile:.0f} um tile (lower left corner in um), followed node in brackets:")
    print("y \\ x  " + "".join(f"{column * tile:>8.0f}" for column in range(first_column, first_column + 7)))
    for row in reversed(range(first_row, first_row + 5)):
        cells = []
        for column in range(first_column, first_column + 7):
            text = f"{tiles[(column, row)] * 1e3:.1f}" if (column, row) in tiles else "-"
            if (column, row) == (int(followed_x // tile), int(followed_y // tile)):
                text = f"[{text}]"
            cells.append(f"{text:>8}")
        print(f"{row * tile:>6.0f}  " + "".join(cells))

if __name__ == "__main__":
    main()
