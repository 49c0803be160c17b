#!/usr/bin/env python3
"""Hold a level's spare cells to the spare plan of the specification, and report them."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_layout  # noqa: E402

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")


def centre(component, sizes):
    box = check_layout.footprint(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(points, buckets, step, x, y):
    """Manhattan distance from (x, y) to the nearest point, searching buckets ring by ring."""
    column, row = int(x // step), int(y // step)
    best = math.inf
    ring = 0
    while True:
        for dc in range(-ring, ring + 1):
            for dr in range(-ring, ring + 1):
                if max(abs(dc), abs(dr)) != ring:
                    continue
                for px, py in buckets.get((column + dc, row + dr), ()):
                    best = min(best, abs(px - x) + abs(py - y))
        # every point outside the searched rings lies at least ring * step away
        if best <= ring * step or ring > 10000 / step:
            return best
        ring += 1


def bucketed(points, step):
    buckets = defaultdict(list)
    for x, y in points:
        buckets[(int(x // step), int(y // step))].append((x, y))
    return buckets


def read_leakage(paths):
    """Each cell's leakage in uW, from its leakage groups without a state condition (the state average)."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}.get(unit[1] if unit else "")
        if scale is None:
            raise SystemExit(f"spare cells: no leakage unit in {path}")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([^\s\")]+)", block)[1]
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", block)
            values = [float(re.search(r"value\s*:\s*([\d.eE+-]+)", group)[1]) for group in groups if "when" not in group]
            if values:
                leakage[name] = sum(values) * scale
    return leakage


def read_drive(paths):
    """Each cell's slowest arc at SS: delay at the second slew and load of its table, and ps per fF."""
    drive = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([^\s\")]+)", block)[1]
            worst = None
            for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\S+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                                     r"\s*index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", block, re.S):
                loads = [float(value) for value in table[2].split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table[3])]
                delay = rows[1][1]
                slope = (rows[1][3] - rows[1][1]) / (loads[3] - loads[1])
                if worst is None or delay > worst[0]:
                    worst = (delay, slope)
            if worst:
                drive[name] = worst
    return drive


# wire of an ECO net at SS: the flow's signal figures (0.173 fF and 32.3 ohm per um)
WIRE_FF_PER_UM = 0.173
WIRE_KOHM_PER_UM = 0.0323
LOGIC_PS_PER_FF = 6.53


def wire_ps(slope, length):
    return slope * WIRE_FF_PER_UM * length + 0.5 * WIRE_KOHM_PER_UM * WIRE_FF_PER_UM * length * length


def check_spares(design, sizes, classes, plan, liberty_leakage=None, drive=None):
    """Checks as (name, passed, detail), and the report's lines."""
    results = []
    lines = []

    def check(name, passed, detail):
        results.append((f"spares/{name}", bool(passed), detail))

    components = design["components"]
    nets = design["nets"]
    prefix = plan["prefix"]
    kinds = plan["kinds"]
    register_kinds = set(plan.get("register_kinds", []))
    island_kinds = [kind for kind in kinds if kind not in register_kinds]
    columns, rows = plan["grid"]
    bound = plan["distance_um"]
    if "net_of" not in design:
        design["net_of"] = {pin: name for name, pins in nets.items() for pin in pins}
        design["roots"] = {}
    net_of = design["net_of"]

    # names and masters
    islands = defaultdict(dict)
    misnamed = []
    for name, component in components.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(re.escape(prefix) + r"r(\d+)c(\d+)_(\w+)", name)
        if not match or match[3] not in kinds or int(match[1]) >= rows or int(match[2]) >= columns:
            misnamed.append(name)
            continue
        if component["master"] != kinds[match[3]]:
            misnamed.append(f"{name} ({component['master']})")
            continue
        islands[(int(match[1]), int(match[2]))][match[3]] = name
    spares = [name for members in islands.values() for name in members.values()]
    check("names", not misnamed and spares,
          f"{len(spares)} spares named {prefix}r<row>c<column>_<kind> in a {columns} x {rows} grid"
          + (f", {len(misnamed)} not (first {misnamed[0]})" if misnamed else ""))
    if not spares:
        return results, lines

    # every island holds every kind
    short = [(island, kind) for island, members in islands.items() for kind in island_kinds if kind not in members]
    check("kinds", not short, f"{len(islands)} islands, each with {', '.join(island_kinds)}"
          + (f"; {len(short)} missing (first r{short[0][0][0]}c{short[0][0][1]} {short[0][1]})" if short else ""))

    # fixed in place
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    check("fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} fixed in place"
          + (f" (first loose {loose[0]})" if loose else ""))

    # ties and open outputs
    untied, loaded, unclocked = [], [], []
    for island, members in islands.items():
        tie = members.get("tie_lo")
        tie_net = net_of.get((tie, "L")) if tie else None
        for kind, name in members.items():
            master = components[name]["master"]
            for pin, direction in check_layout.directions.get(master, {}).items():
                net = net_of.get((name, pin))
                if direction == "INPUT" and pin == "CLK":
                    # a spare flop's clock pin is tied low with its D, off every clock tree, until a change
                    # connects it to a leaf net of its plan's clock
                    if kind not in plan["clocks"] or net is None or net != tie_net:
                        roots = check_layout.clock_roots(design, name, pin) if net else set()
                        unclocked.append(f"{name} ({', '.join(sorted(roots)) or net or 'open'})")
                elif direction == "INPUT":
                    if net is None or net != tie_net:
                        untied.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and kind == "tie_lo":
                    others = [(inst, load) for inst, load in (nets.get(net, []) if net else []) if inst != name]
                    foreign = [inst for inst, load in others if inst not in members.values()]
                    if net is None or foreign:
                        loaded.append(f"{name}/{pin} drives {foreign[0] if foreign else 'nothing'}")
                elif direction == "OUTPUT" and net is not None:
                    others = [entry for entry in nets[net] if entry != (name, pin)]
                    if others:
                        loaded.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    check("ties", not untied, f"every input of {len(spares)} spares on its island's tie net"
          + (f"; {len(untied)} not (first {untied[0]})" if untied else ""))
    check("outputs", not loaded, "every spare output open, every tie driving its own island only"
          + (f"; {len(loaded)} not (first {loaded[0]})" if loaded else ""))
    check("clocks", not unclocked, "every spare flop's clock pin tied low, on no clock tree"
          + (f"; {len(unclocked)} not (first {unclocked[0]})" if unclocked else ""))

    # distance from every logic cell, and from each register of a further clock
    logic = [name for name, component in components.items()
             if not name.startswith(prefix) and classes.get(component["master"], "").startswith("CORE")
             and not NOT_LOGIC.match(component["master"])]
    logic_points = {name: centre(components[name], sizes) for name in logic}
    step = max(bound, 5.0)
    distances = {}
    for kind in kinds:
        if kind.startswith("tie"):
            continue
        points = [centre(components[members[kind]], sizes) for members in islands.values() if kind in members]
        if kind in register_kinds:
            clock = plan["clocks"][kind]
            sources = [name for name in logic if REGISTER.match(components[name]["master"])
                       and clock in check_layout.clock_roots(design, name, "CLK")]
            if not sources:
                check(f"distance/{kind}", False, f"no register on {clock} to measure from")
                continue
        else:
            sources = logic
        if not points:
            check(f"distance/{kind}", False, "no spare of this kind")
            continue
        buckets = bucketed(points, step)
        worst, farthest = -1.0, None
        for name in sources:
            x, y = logic_points[name]
            distance = nearest(points, buckets, step, x, y)
            if distance > worst:
                worst, farthest = distance, name
        distances[kind] = (worst, farthest, len(sources), len(points))
        check(f"distance/{kind}", worst <= bound,
              f"{worst:.1f} um from {farthest} at ({logic_points[farthest][0]:.1f}, {logic_points[farthest][1]:.1f}) "
              f"to the nearest of {len(points)}, bound {bound} um, over {len(sources)} "
              + ("registers" if kind in register_kinds else "logic cells"))

    # share, area and leakage
    area = lambda names: sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in names)
    spare_area, logic_area = area(spares), area(logic)
    share = 100.0 * len(spares) / len(logic)
    low, high = plan.get("share_pct", [0.0, 2.0])
    check("share", low <= share <= high, f"{len(spares)} spares for {len(logic)} logic cells, {share:.2f}%, "
          f"target {low} to {high}%; {spare_area:.1f} um2, {100.0 * spare_area / logic_area:.2f}% of the cell area")

    # report
    by_kind = defaultdict(list)
    for members in islands.values():
        for kind, name in members.items():
            by_kind[kind].append(name)
    leakage_total = None
    lines.append(f"{'kind':10} {'cell':24} {'count':>6} {'um2':>9} {'TT leakage uW':>14} {'farthest um':>12} "
                 f"{'fix at SS ps':>13}")
    if liberty_leakage is not None:
        leakage_total = 0.0
    for kind in kinds:
        names = by_kind.get(kind, [])
        master = kinds[kind]
        leak = ""
        if liberty_leakage is not None:
            if master not in liberty_leakage:
                check("leakage", False, f"{master} is in no Liberty file read")
                continue
            value = liberty_leakage[master] * len(names)
            leakage_total += value
            leak = f"{value:.4f}"
        far = f"{distances[kind][0]:.1f}" if kind in distances else ""
        fix = ""
        if drive is not None and kind in distances and master in drive:
            delay, slope = drive[master]
            length = distances[kind][0]
            fix = f"{delay + wire_ps(slope, length) + wire_ps(LOGIC_PS_PER_FF, length):.1f}"
        lines.append(f"{kind:10} {master:24} {len(names):6d} {area(names):9.2f} {leak:>14} {far:>12} {fix:>13}")
    lines.append(f"{'all':10} {'':24} {len(spares):6d} {spare_area:9.2f} "
                 f"{'' if leakage_total is None else f'{leakage_total:.4f}':>14}")
    lines.append("")
    lines.append("fix at SS: the spare's slowest arc at 1.44 fF and 10 ps, its net to the farthest logic cell, and a "
                 "net back from a driver of 6.53 ps/fF, on the flow's signal wire figures")
    lines.append(f"{len(spares)} spares in {len(islands)} islands, {share:.2f}% of {len(logic)} logic cells, "
                 f"{spare_area:.1f} um2 of {logic_area:.1f} um2 ({100.0 * spare_area / logic_area:.2f}%)")
    lines.append("")
    lines.append(f"{'island':8} {'x um':>8} {'y um':>8}  kinds")
    for island in sorted(islands):
        members = islands[island]
        tie = members.get("tie_lo") or next(iter(members.values()))
        x, y = centre(components[tie], sizes)
        lines.append(f"r{island[0]}c{island[1]:<5} {x:8.2f} {y:8.2f}  {' '.join(sorted(members))}")
    return results, lines


def spare_list(design, sizes, plan):
    """instance, kind, island, master and location of every spare, for the hand-off views."""
    prefix = plan["prefix"]
    rows = ["instance\tkind\tisland\tcell\tx_um\ty_um\torient"]
    for name in sorted(design["components"]):
        match = re.fullmatch(re.escape(prefix) + r"(r\d+c\d+)_(\w+)", name)
        if not match:
            continue
        component = design["components"][name]
        rows.append(f"{name}\t{match[2]}\t{match[1]}\t{component['master']}\t{component['x']:.3f}\t"
                    f"{component['y']:.3f}\t{component['orient']}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty at TT, for leakage")
    parser.add_argument("--liberty-ss", nargs="*", default=None, help="Liberty at SS, for the delay of a fix")
    parser.add_argument("--report")
    parser.add_argument("--list")
    arguments = parser.parse_args()

    sizes, classes = check_layout.read_lef_sizes(arguments.lef)
    design = check_layout.read_def(arguments.def_path)
    targets = check_layout.read_targets(arguments.targets)
    if "spares" not in targets:
        raise SystemExit(f"spare cells: {arguments.targets} has no [spares] plan")
    leakage = read_leakage(arguments.liberty) if arguments.liberty is not None else None
    drive = read_drive(arguments.liberty_ss) if arguments.liberty_ss is not None else None
    results, lines = check_spares(design, sizes, classes, targets["spares"], leakage, drive)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    if arguments.list:
        Path(arguments.list).write_text("\n".join(spare_list(design, sizes, targets["spares"])) + "\n")
    failed = [name for name, passed, detail in results if not passed]
    print(f"{len(failed)} failed" if failed else f"all {len(results)} spare checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
