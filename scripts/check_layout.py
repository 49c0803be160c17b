#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

failures = []
directions = {}


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"check_layout: {path} has no UNITS line")
    scale = float(units[1])
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"check_layout: {path} has no DIEAREA")
    design["die"] = tuple(float(value) / scale for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        xs = [float(r[0]) / scale for r in rows]
        ys = [float(r[1]) / scale for r in rows]
        x1 = [float(r[0]) / scale + int(r[2]) * float(r[4]) / scale for r in rows]
        y1 = [float(r[1]) / scale + int(r[3]) * max(float(r[5]), 1) / scale for r in rows]
        design["rows"] = rows
        design["row_box"] = (min(xs), min(ys), max(x1), max(ys))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_layout: {path} has no COMPONENTS section")
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][match[1].replace("\\", "")] = {
            "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "x": float(place[2]) / scale if place else None,
            "y": float(place[3]) / scale if place else None,
            "orient": place[4] if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ USE POWER" in entry or "+ USE GROUND" in entry
        design["pins"][match[1].replace("\\", "")] = {
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / scale if place else None,
            "y": float(place[3]) / scale if place else None,
            "supply": special,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = match[1].replace("\\", "")
        # connections come before the first property, so the points of routed wires are not read as pins
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        design["nets"][net] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        kind = re.search(r"-\s+(LAYER\s+\S+|PLACEMENT)", entry)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if kind:
                design["blockages"].append((kind[1].split()[-1], tuple(float(v) / scale for v in rect)))
    return design


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def read_targets(path):
    import tomllib
    return tomllib.loads(Path(path).read_text())


def trace_chains(design, scan):
    """Each chain from its scan_in port to its scan_out port: (port, flops, inversions, end)."""
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    chains = []
    ports = sorted((name for name in design["pins"] if fnmatch.fnmatchcase(name, scan["chain_inputs"])),
                   key=lambda name: int(re.search(r"(\d+)\]?$", name)[1]))
    for port in ports:
        net = net_of.get(("PIN", port))
        flops, inversions, end, seen, blocks_passed = [], 0, None, set(), []
        while net is not None and net not in seen:
            seen.add(net)
            found = follow_repeaters(design, net, net_of, port, scan)
            if found is None:
                break
            kind, value, net, extra = found
            inversions += extra
            if kind == "port":
                end = value
                break
            if kind == "block":
                blocks_passed.append(value)
                net = net_of.get((value, net.replace("scan_in", "scan_out")))
                continue
            flops.append(value)
            net = net_of.get((value, scan["scan_output"]))
            inversions += scan.get("output_inverts", False)
        chains.append((port, flops, inversions, end, blocks_passed))
    return chains


def follow_repeaters(design, start, net_of, port, scan):
    """The next scan input or output port behind a net, through buffers and inverters, breadth first."""
    nets = design["nets"]
    components = design["components"]
    queue = [(start, 0)]
    seen = {start}
    while queue:
        net, inversions = queue.pop(0)
        for inst, pin in nets[net]:
            if inst == "PIN" and pin != port and pin.startswith(scan["chain_outputs"]):
                return ("port", pin, net, inversions)
            if inst != "PIN" and pin == scan["scan_input"]:
                return ("flop", inst, net, inversions)
            if inst != "PIN" and pin.startswith("scan_in[") and fnmatch.fnmatchcase(components[inst]["master"], scan.get("blocks", "")):
                return ("block", inst, pin, inversions)
        for inst, pin in nets[net]:
            if inst == "PIN" or directions.get(components[inst]["master"], {}).get(pin) != "INPUT":
                continue
            if re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                out = net_of.get((inst, "Y"))
                if out is not None and out not in seen:
                    seen.add(out)
                    queue.append((out, inversions + components[inst]["master"].startswith("INV")))
    return None


def clock_roots(design, inst, pin):
    """The ports that reach a clock pin back through gates, buffers and muxes."""
    nets = design["nets"]
    components = design["components"]
    if "net_of" not in design:
        design["net_of"] = {pin_key: name for name, pins in nets.items() for pin_key in pins}
        design["roots"] = {}
    net = design["net_of"].get((inst, pin))
    return set() if net is None else net_roots(design, net, set())


def net_roots(design, net, active):
    cache = design["roots"]
    if net in cache:
        return cache[net]
    if net in active:
        return set()
    active.add(net)
    roots = set()
    for driver, driver_pin in design["nets"][net]:
        if driver == "PIN":
            roots.add(driver_pin)
            continue
        master = design["components"][driver]["master"]
        if directions.get(master, {}).get(driver_pin) != "OUTPUT":
            continue
        for input_pin, direction in directions.get(master, {}).items():
            if direction == "INPUT" and input_pin not in ("ENA", "SE", "S"):
                upstream = design["net_of"].get((driver, input_pin))
                if upstream is not None:
                    roots |= net_roots(design, upstream, active)
    active.discard(net)
    cache[net] = roots
    return roots

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    arguments = parser.parse_args()

    targets = read_targets(arguments.targets)
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_path)
    components = design["components"]
    die = design["die"]
    if not components:
        raise SystemExit("check_layout: the DEF holds no components")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise SystemExit(f"check_layout: no LEF size for {', '.join(unknown[:5])}")

    # placement
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced of {len(components)}" + (f" (first {unplaced[0]})" if unplaced else ""))

    # utilization
    if "utilization_pct" in targets:
        rows = design.get("rows")
        if not rows:
            raise SystemExit("check_layout: the DEF has no rows to measure the core by")
        scale = design["scale"]
        heights = sorted({float(r[1]) for r in rows})
        steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
        if not steps:
            raise SystemExit("check_layout: one row is too few to measure the row height")
        row_height = min(steps) / scale
        core_area = sum(int(r[2]) * float(r[4]) / scale * row_height for r in rows)
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                        if classes.get(c["master"], "").startswith("CORE"))
        utilization = 100.0 * cell_area / core_area
        low, high = targets["utilization_pct"]
        check("utilization", low <= utilization <= high, f"{utilization:.1f}% of the rows, target {low} to {high}%")

    # pins by side
    for rule in targets.get("pin_side", []):
        pins = [name for name in design["pins"] if not design["pins"][name]["supply"]
                and any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in rule["ports"])]
        if not pins:
            check(f"pins/{rule['side']}", False, f"no pin matches {rule['ports']}")
            continue
        wrong = [name for name in pins if design["pins"][name]["x"] is None or side_of(design["pins"][name], die) != rule["side"]]
        check(f"pins/{rule['side']}", not wrong, f"{len(pins) - len(wrong)} of {len(pins)} pins of {rule['ports']} on the {rule['side']} edge"
              + (f" (first off: {wrong[0]})" if wrong else ""))

    # pin and routing layers
    if "top_layer" in targets:
        top = layer_number(targets["top_layer"])
        high = [name for name, pin in design["pins"].items() if not pin["supply"] and (layer_number(pin["layer"]) or 0) > top]
        check("pins/layers", not high, f"signal pins above {targets['top_layer']}: {len(high)}")
        for setting in arguments.settings:
            text = Path(setting).read_text()
            found = re.findall(r"set_routing_layers\s.*?-signal\s+(\S+)", text)
            for value in found:
                upper = value.split("-")[-1]
                check("settings/routing_layers", layer_number(upper) == top or upper.startswith("$"),
                      f"{setting}: -signal {value}, top layer {targets['top_layer']}")

    # macros
    for rule in targets.get("macro", []):
        found = {name: c for name, c in components.items() if c["master"] == rule["master"]}
        check(f"macros/{rule['master']}/count", len(found) == rule["count"], f"{len(found)} placed, {rule['count']} expected")
        wrong = [f"{name} {c['orient']}" for name, c in found.items() if c["orient"] not in rule["orient"]]
        check(f"macros/{rule['master']}/orientation", not wrong, f"allowed {rule['orient']}" + (f", off: {wrong[0]}" if wrong else ""))
        fixed = [name for name, c in found.items() if c["status"] != "FIXED"]
        check(f"macros/{rule['master']}/fixed", not fixed, f"{len(found) - len(fixed)} of {len(found)} fixed")

    # outline
    if "aspect" in targets:
        width, height = die[2] - die[0], die[3] - die[1]
        check("outline/aspect", abs(width / height - targets["aspect"]) <= 0.01 * targets["aspect"],
              f"die {width:.3f} x {height:.3f} um, width over height {width / height:.4f}, target {targets['aspect']}")

    # keep-out
    for rule in targets.get("keepout", []):
        centre_x = die[0] + rule["centre_fraction"][0] * (die[2] - die[0])
        centre_y = die[1] + rule["centre_fraction"][1] * (die[3] - die[1])
        half = rule["size_um"] / 2
        box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        inside = [name for name, c in components.items() if c["x"] is not None and overlaps(footprint(c, sizes), box)]
        check("keepout/cells", not inside, f"cells over the keep-out {tuple(round(v, 3) for v in box)}: {len(inside)}" + (f" (first {inside[0]})" if inside else ""))
        slack = 0.01
        covered = [kind for kind, rect in design["blockages"] if rect[0] <= box[0] + slack and rect[1] <= box[1] + slack
                   and rect[2] >= box[2] - slack and rect[3] >= box[3] - slack]
        for layer in ["PLACEMENT"] + rule["blocked_layers"]:
            check(f"keepout/{layer}", layer in covered, f"blockage on {layer} covering the keep-out")

    # channels between partitions
    if "channel_um" in targets:
        blocks = [footprint(c, sizes) for c in components.values() if fnmatch.fnmatchcase(c["master"], targets["channel_master"])]
        gaps = []
        for one in blocks:
            right = [other[0] - one[2] for other in blocks
                     if other is not one and one[1] < other[3] and other[1] < one[3] and other[0] >= one[2] - 0.001]
            if right:
                gaps.append(min(right))
        worst = max(gaps) if gaps else None
        check("channels", worst is not None and worst <= targets["channel_um"],
              f"channels between neighbours in a row {round(min(gaps), 3) if gaps else None} to {round(worst, 3) if gaps else None} um, limit {targets['channel_um']}")

    # scan flops
    scan = targets.get("scan")
    if scan:
        plain = [name for name, c in components.items()
                 if any(fnmatch.fnmatchcase(c["master"], pattern) for pattern in scan["plain_flops"])
                 and not any(fnmatch.fnmatchcase(name, pattern) for pattern in scan["allowed_plain"])
                 and not ("spares" in targets and name.startswith(targets["spares"]["prefix"]))]
        flops = [name for name, c in components.items() if fnmatch.fnmatchcase(c["master"], scan["scan_flops"])]
        check("scan/flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops outside the synchronizers"
              + (f" (first {plain[0]})" if plain else ""))

    # scan chains
    if scan and "chain_inputs" in scan:
        chains = trace_chains(design, scan)
        check("scan/chains", len(chains) == scan["chains"], f"{len(chains)} chain inputs, {scan['chains']} expected")
        for port, flops, inversions, end, blocks_passed in chains:
            expected_end = port.replace("in", "out", 1)
            check(f"scan/{port}/end", end == expected_end, f"{len(flops)} flops, ends at {end}, expected {expected_end}")
            if blocks_passed and not flops:
                check(f"scan/{port}/block", len(blocks_passed) == 1, f"passes through {blocks_passed}, whose own check counts its flops")
                continue
            check(f"scan/{port}/length", 0 < len(flops) <= scan["longest"], f"{len(flops)} flops, at most {scan['longest']}")
            last = flops[-1] if flops else ""
            check(f"scan/{port}/last", not any(fnmatch.fnmatchcase(last, pattern) for pattern in scan["first_stages"]),
                  f"last flop {last}")
            roots = set()
            for flop in flops:
                roots |= {root for root in clock_roots(design, flop, "CLK") if root not in scan.get("test_clocks", [])}
            check(f"scan/{port}/domain", len(roots) == 1, f"clocked from {sorted(roots)}")
        stitched = sum(len(chain[1]) for chain in chains)
        check("scan/stitched", stitched == len(flops_all := [n for n, c in components.items() if fnmatch.fnmatchcase(c["master"], scan["scan_flops"])]),
              f"{stitched} of {len(flops_all)} scan flops on a chain")

    # spare cells, whose flops are the only plain ones besides the synchronizers
    if "spares" in targets:
        import spare_cells
        results, lines = spare_cells.check_spares(design, sizes, classes, targets["spares"])
        for name, passed, detail in results:
            check(name, passed, detail)
        columns, rows = targets["spares"]["grid"]
        for setting in arguments.settings:
            found = re.findall(r"^\s*place_spares\s+(\d+)\s+(\d+)", Path(setting).read_text(), re.M)
            check("settings/spares", found == [(str(columns), str(rows))],
                  f"{setting}: place_spares grid {' '.join('x'.join(pair) for pair in found) or 'missing'}, plan {columns}x{rows}")

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
