#!/usr/bin/env python3
"""Where a rail's static IR drop builds up: the drop of its worst nodes split by layer and via.

    scripts/ir_layers.py --spice RAIL.sp [--spice RAIL.sp ...] [--nodes N] [--out FILE]

Input: the power grid of one rail as OpenROAD's write_pg_spice writes it (flow/tcl/ir_drop.tcl
with IR_SPICE_DIR set, make ir-layers): resistors 'Rn A B R=ohm', current sinks 'In A 0 DC amp',
ideal sources 'Vn A 0 DC volt'. Node names are Node_LAYER_X_Y, ITermNode_LAYER_X_Y or BPinNode_LAYER_X_Y, X and Y in
database units (1 nm for ASAP7).

The script solves the network's node voltages (conjugate gradients with a diagonal
preconditioner; nodes joined by resistors of 1 mohm or less, the solver's ties between a rail and
an instance terminal, are solved as one node). From each of the N worst instance terminals it
follows the steepest way back to a source: at every node the neighbour with the least drop, which
is always less than the node's own where the network draws current only at its sinks. The drop of
each step falls on the layer of its segment or on the via between two layers, so the terminal's
drop is split exactly into the parts that each layer and via carries along that way.

The report gives, for each rail, the solved worst drop (to compare with sign-off's), and for each
of the N worst terminals in different 10.8 um tiles (the strap pitch) its drop by layer and via.

A line that does not parse, a rail without a source or a sink, a solve that does not converge or a
way that does not reach a source stops the script with an error (exit status 1).
"""

import argparse
import re
import sys

import numpy as np

NODE = re.compile(r"^(ITermNode|BPinNode|Node)_(M\d+)_(-?\d+)_(-?\d+)$")
VALUE = re.compile(r"^R=([0-9.eE+-]+)$")
TIE_OHM = 1e-3
TILE_DBU = 10800
TOLERANCE_V = 1e-9


class InputError(Exception):
    pass


def read_spice(path):
    """Resistors (a, b, ohm), sinks {node: A}, sources {node: V} and the node names, by index."""
    index = {}
    names = []

    def node(name):
        if name not in index:
            if not NODE.match(name):
                raise InputError("%s: node name '%s' not parsed" % (path, name))
            index[name] = len(names)
            names.append(name)
        return index[name]

    first, second, ohms = [], [], []
    sinks = {}
    sources = {}
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("*") or fields[0].startswith("."):
                continue
            kind = fields[0][0]
            if kind == "R" and len(fields) == 4 and VALUE.match(fields[3]):
                first.append(node(fields[1]))
                second.append(node(fields[2]))
                ohms.append(float(VALUE.match(fields[3]).group(1)))
            elif kind == "I" and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                item = node(fields[1])
                sinks[item] = sinks.get(item, 0.0) + float(fields[4])
            elif kind == "V" and len(fields) == 5 and fields[2] == "0" and fields[3] == "DC":
                sources[node(fields[1])] = float(fields[4])
            else:
                raise InputError("%s line %d not parsed: %s" % (path, number, line.rstrip()))
    if not sources:
        raise InputError("%s: no source" % path)
    if not sinks:
        raise InputError("%s: no current sink" % path)
    levels = set(sources.values())
    if len(levels) != 1:
        raise InputError("%s: sources at more than one voltage: %s" % (path, sorted(levels)))
    return (np.array(first), np.array(second), np.array(ohms)), sinks, sources, names, levels.pop()


def merge_ties(count, first, second, ohms, limit=TIE_OHM):
    """Union of the nodes joined by resistors of at most limit ohm; returns the group of each node."""
    parent = np.arange(count)

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for a, b in zip(first[ohms <= limit], second[ohms <= limit]):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    groups = np.array([root(item) for item in range(count)])
    _, compact = np.unique(groups, return_inverse=True)
    return compact


def solve(path, resistors, sinks, sources, count, supply):
    """Node voltages of the network; sinks draw current from the node (on VSS they return it)."""
    first, second, ohms = resistors
    part = merge_ties(count, first, second, ohms, limit=np.inf)
    fed = set(part[list(sources)])
    cut_off = [item for item in sinks if part[item] not in fed]
    if cut_off:
        raise InputError("%s: %d current sinks are not connected to a source" % (path, len(cut_off)))
    group = merge_ties(count, first, second, ohms)
    keep = ohms > TIE_OHM
    a, b = group[first[keep]], group[second[keep]]
    g = 1.0 / ohms[keep]
    nodes = int(group.max()) + 1
    fixed = np.zeros(nodes, dtype=bool)
    fixed[group[list(sources)]] = True
    draw = np.zeros(nodes)
    for item, amps in sinks.items():
        draw[group[item]] += amps
    # Unknowns: the drop d = |supply - v| at each free node; sinks draw I, the source nodes have d = 0.
    # Kirchhoff at node i: sum_j g_ij (d_i - d_j) = I_i.
    free = ~fixed
    if not free.any():
        raise InputError("%s: every node is a source" % path)
    diagonal = np.bincount(a, weights=g, minlength=nodes) + np.bincount(b, weights=g, minlength=nodes)
    if np.any(diagonal[free] <= 0.0):
        raise InputError("%s: a node without a resistor" % path)

    def apply(x):
        x = np.where(free, x, 0.0)
        flow = g * (x[a] - x[b])
        y = np.bincount(a, weights=flow, minlength=nodes) - np.bincount(b, weights=flow, minlength=nodes)
        return np.where(free, y, 0.0)

    rhs = np.where(free, draw, 0.0)
    x = np.zeros(nodes)
    r = rhs - apply(x)
    z = np.where(free, r / diagonal, 0.0)
    p = z.copy()
    rz = r @ z
    scale = np.linalg.norm(rhs)
    for step in range(200000):
        q = apply(p)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if np.linalg.norm(r) <= 1e-10 * scale:
            break
        z = np.where(free, r / diagonal, 0.0)
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    else:
        raise InputError("%s: the solve did not converge" % path)
    drop = np.where(free, x, 0.0)
    return drop, group, step + 1


def layer_of(name):
    return NODE.match(name).group(2)


def place(name):
    match = NODE.match(name)
    return int(match.group(3)), int(match.group(4))


def edge_key(one, two):
    """The layer of a segment, or the via between two layers."""
    if one == two:
        return one
    low, high = sorted((one, two), key=lambda text: int(text[1:]))
    return "via %s-%s" % (low, high)


def walk(drop, graph, sources, start, label):
    """Drop of a node split by layer or via on the steepest way to a source (indices are tie groups)."""
    parts = {}
    here = start
    for _ in range(len(graph) + 1):
        if here in sources:
            return parts
        best, key = min(graph[here], key=lambda edge: drop[edge[0]])
        if drop[best] >= drop[here]:
            raise InputError("no way down from %s (drop %.6f V)" % (label, drop[here]))
        parts[key] = parts.get(key, 0.0) + drop[here] - drop[best]
        here = best
    raise InputError("the way from %s does not reach a source" % label)


def report_rail(path, count_worst):
    resistors, sinks, sources, names, supply = read_spice(path)
    drop, group, steps = solve(path, resistors, sinks, sources, len(names), supply)
    first, second, ohms = resistors
    graph = {}
    for a, b, ohm in zip(first, second, ohms):
        if ohm <= TIE_OHM:
            continue
        key = edge_key(layer_of(names[a]), layer_of(names[b]))
        graph.setdefault(group[a], []).append((group[b], key))
        graph.setdefault(group[b], []).append((group[a], key))
    source_groups = set(group[item] for item in sources)
    rail = "VDD" if supply > 0 else "VSS"
    lines = ["%s: %s, %d nodes, %d resistors, %d sinks (%.2f mA), %d source nodes at %.3f V; solved in %d steps"
             % (rail, path, len(names), len(resistors[2]), len(sinks), 1e3 * sum(sinks.values()), len(sources),
                supply, steps)]
    terminals = [item for item, name in enumerate(names) if name.startswith("ITermNode")]
    order = sorted(terminals, key=lambda item: -drop[group[item]])
    worst = drop[group[order[0]]]
    lines.append("worst terminal drop %.2f mV (%.2f%% of 0.7 V)" % (1e3 * worst, 100.0 * worst / 0.7))
    tiles = set()
    shown = 0
    for item in order:
        x, y = place(names[item])
        tile = (x // TILE_DBU, y // TILE_DBU)
        if tile in tiles:
            continue
        tiles.add(tile)
        here = drop[group[item]]
        parts = walk(drop, graph, source_groups, group[item], names[item])
        total = sum(parts.values())
        if abs(total - here) > 1e-9:
            raise InputError("%s: the parts of %s add up to %.6f V, not %.6f V" % (path, names[item], total, here))
        order_keys = sorted(parts, key=lambda key: (int(re.findall(r"\d+", key)[0]), key.startswith("via")))
        text = ", ".join("%s %.2f" % (key, 1e3 * parts[key]) for key in order_keys if parts[key] >= 5e-6)
        lines.append("  terminal at (%.3f, %.3f) um: %.2f mV = %s (mV)" % (x / 1000.0, y / 1000.0, 1e3 * here, text))
        shown += 1
        if shown == count_worst:
            break
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spice", action="append", required=True, help="write_pg_spice netlist of one rail")
    parser.add_argument("--nodes", type=int, default=5, help="worst terminals shown, one per 10.8 um tile")
    parser.add_argument("--out", help="report file (printed as well)")
    args = parser.parse_args()
    lines = ["IR drop by layer, from write_pg_spice netlists; scripts/ir_layers.py"]
    try:
        for path in args.spice:
            lines += report_rail(path, args.nodes)
    except (InputError, OSError) as error:
        print("ir_layers: %s" % error, file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
