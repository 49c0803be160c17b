#!/usr/bin/env python3
"""Read the hand-off views of both levels back and hold them against the routed databases."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

from netlist import NetlistError, read_verilog

CORNERS = ("ss", "tt", "ff")
SUPPLY_USES = {"POWER", "GROUND"}


class ViewError(Exception):
    pass


class Results:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.checks = 0

    def judge(self, passed, what):
        self.checks += 1
        self.failures += not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {what}")

    def report(self, what):
        self.lines.append(f"REPORTED {what}")

    def note(self, what):
        self.lines.append(what)


# database
# The database session writes one record a line: the die, every terminal and pin shape, every master
# with its instance count, the layers that hold wires and the ports of each timing view.
def read_database(path):
    if not path.is_file():
        raise ViewError(f"no database record {path}")
    record = {"bterms": {}, "pins": {}, "masters": {}, "vias": set(), "layers": {}, "liberty": {}, "ports": {},
              "spares": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in {"level", "database"}:
            record[kind] = words[1]
        elif kind == "dbu":
            record["dbu"] = int(words[1])
        elif kind == "die":
            record["die"] = tuple(int(word) for word in words[1:5])
        elif kind == "bterm":
            record["bterms"][words[1]] = (words[2], words[3])
        elif kind == "pin":
            record["pins"].setdefault(words[1], []).append((words[2], *(int(word) for word in words[3:7])))
        elif kind == "master":
            record["masters"][words[1]] = int(words[2])
        elif kind == "via":
            record["vias"].add(words[1])
        elif kind == "layer":
            record["layers"][words[1]] = words[2]
        elif kind == "liberty":
            record["liberty"][words[1]] = (words[2], words[3], words[4:])
        elif kind == "spare":
            record["spares"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5], words[6])
        elif kind == "port":
            record["ports"].setdefault(words[1], {})[words[2]] = words[3]
        else:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    for key in ("level", "dbu", "die"):
        if key not in record:
            raise ViewError(f"{path} gives no {key}")
    return record


def side_of(rect, die):
    layer, x0, y0, x1, y1 = rect
    sides = set()
    if x0 <= die[0]:
        sides.add("west")
    if x1 >= die[2]:
        sides.add("east")
    if y0 <= die[1]:
        sides.add("south")
    if y1 >= die[3]:
        sides.add("north")
    return sides or {"inside"}


def sides_of(rects, die):
    return set().union(*(side_of(rect, die) for rect in rects))


# LEF
# Only what an abstract holds is taken: the header, one macro with its class, origin, size, pins and
# obstructions. Any other statement stops the check, so that nothing is read wrongly.
def read_lef(path, dbu):
    tokens = []
    for line in Path(path).read_text().splitlines():
        tokens.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends early")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def microns(word):
        return round(float(word) * dbu)

    macros = {}
    while position < len(tokens):
        word = take()
        if word in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}:
            statement()
        elif word == "UNITS":
            while take() != "END":
                statement()
            if take() != "UNITS":
                raise ViewError(f"{path}: UNITS does not end")
        elif word == "MACRO":
            name = take()
            macro = {"pins": {}, "class": None, "size": None, "origin": (0, 0)}
            while (word := take()) != "END":
                if word == "CLASS":
                    macro["class"] = " ".join(statement())
                elif word == "SIZE":
                    words = statement()
                    macro["size"] = (microns(words[0]), microns(words[2]))
                elif word == "ORIGIN":
                    words = statement()
                    macro["origin"] = (microns(words[0]), microns(words[1]))
                elif word in {"FOREIGN", "SYMMETRY", "SITE"}:
                    statement()
                elif word == "PIN":
                    pin_name = take()
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    while (word := take()) != "END":
                        if word == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word == "SHAPE":
                            statement()
                        elif word == "PORT":
                            layer = None
                            while (word := take()) != "END":
                                if word == "LAYER":
                                    layer = statement()[0]
                                elif word == "RECT":
                                    words = statement()
                                    if layer is None or len(words) != 4:
                                        raise ViewError(f"{path}: pin {pin_name} has a rectangle without a layer")
                                    pin["rects"].append((layer, *(microns(value) for value in words)))
                                else:
                                    raise ViewError(f"{path}: pin {pin_name} has {word} in a port")
                        else:
                            raise ViewError(f"{path}: pin {pin_name} has {word}")
                    if take() != pin_name:
                        raise ViewError(f"{path}: pin {pin_name} does not end")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    while (word := take()) != "END":
                        if word in {"LAYER", "RECT"}:
                            statement()
                        else:
                            raise ViewError(f"{path}: obstruction has {word}")
                else:
                    raise ViewError(f"{path}: macro {name} has {word}")
            if take() != name:
                raise ViewError(f"{path}: macro {name} does not end")
            macros[name] = macro
        elif word == "END" and position < len(tokens) and tokens[position] == "LIBRARY":
            take()
        else:
            raise ViewError(f"{path}: unexpected {word}")
    return macros


def check_lef(results, level, path, database):
    dbu = database["dbu"]
    die = database["die"]
    macros = read_lef(path, dbu)
    if list(macros) != [level]:
        raise ViewError(f"{path} holds macros {list(macros)}, not {level} alone")
    macro = macros[level]
    width, height = die[2] - die[0], die[3] - die[1]
    results.judge(macro["size"] == (width, height) and macro["class"] == "BLOCK",
                  f"lef {level}: class {macro['class']}, size {microns_text(macro['size'], dbu)} um, "
                  f"die {microns_text((width, height), dbu)} um")

    # pins, with the database's shapes moved to the die's origin
    problems = []
    lef_die = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
    for name in sorted(set(database["bterms"]) - set(macro["pins"])):
        problems.append(f"{name} is missing")
    for name in sorted(set(macro["pins"]) - set(database["bterms"])):
        problems.append(f"{name} is no terminal of the database")
    for name in sorted(set(macro["pins"]) & set(database["bterms"])):
        pin = macro["pins"][name]
        shapes = sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                        for layer, x0, y0, x1, y1 in database["pins"].get(name, []))
        direction, use = database["bterms"][name]
        lef_shapes = sorted(pin["rects"])
        lef_layers = {rect[0] for rect in lef_shapes}
        layers = {rect[0] for rect in shapes}
        lef_sides = sides_of(lef_shapes, lef_die) if lef_shapes else set()
        sides = sides_of(shapes, (0, 0, width, height)) if shapes else set()
        if lef_layers != layers:
            problems.append(f"{name} on {'/'.join(sorted(lef_layers))}, database {'/'.join(sorted(layers))}")
        if lef_sides != sides:
            problems.append(f"{name} on {'/'.join(sorted(lef_sides))}, database {'/'.join(sorted(sides))}")
        elif lef_layers == layers and lef_shapes != shapes:
            problems.append(f"{name} has {len(lef_shapes)} shapes unlike the database's {len(shapes)}")
        if pin["direction"] != direction:
            problems.append(f"{name} is {pin['direction']}, database {direction}")
        if (pin["use"] in SUPPLY_USES or use in SUPPLY_USES) and pin["use"] != use:
            problems.append(f"{name} is used as {pin['use']}, database {use}")
    for problem in problems:
        results.note(f"  lef {level}: {problem}")
    results.judge(not problems, f"lef {level}: {len(macro['pins'])} pins against {len(database['bterms'])} terminals "
                  f"of {database['database']}, with layers, sides and shapes"
                  + (f", differences: {len(problems)}" if problems else ""))
    return macro


def microns_text(size, dbu):
    return " x ".join(f"{value / dbu:.3f}" for value in size) if size else "none"


# GDS
def read_layer_map(path):
    text = Path(path).read_text()
    maps = [found for found in re.findall(r"layer_map\(([^)]*)\)", text) if found.strip()]
    if not maps:
        raise ViewError(f"{path} has no layer map")
    names = {}
    for entry in re.findall(r"'([^']+)'", maps[0]):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        names[name] = (int(layer), int(datatype))
    return names


def check_gds(results, level, path, database, layer_map, empty_patterns):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        results.judge(False, f"gds {level}: top cells {tops}, not {level} alone")
        return None
    top = layout.top_cells()[0]
    cells = {cell.name: cell for cell in layout.each_cell()}
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    results.note(f"  gds {level}: top cell {level}, {len(cells)} cells, {len(layers)} layers "
                 f"{' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

    counts = child_counts(top)
    problems = []
    for master, count in sorted(database["masters"].items()):
        if master not in cells:
            problems.append(f"master {master} has no cell")
            continue
        if counts.get(master, 0) != count:
            problems.append(f"{master} placed {counts.get(master, 0)} times, database {count}")
        allowed_empty = any(fnmatch.fnmatch(master, pattern) for pattern in empty_patterns)
        if cells[master].is_empty() and not allowed_empty:
            problems.append(f"cell {master} is empty")
    vias = {f"VIA_{name}" for name in database["vias"]}
    for name in sorted(set(counts) - set(database["masters"]) - vias):
        problems.append(f"{name} placed {counts[name]} times, no master or via of the database")
    placed = sum(count for name, count in counts.items() if name not in vias)
    empty = sorted(name for name, cell in cells.items() if cell.is_empty())
    for problem in problems:
        results.note(f"  gds {level}: {problem}")
    results.judge(not problems, f"gds {level}: {len(database['masters'])} masters of the database present as cells, "
                  f"{placed:,} instances as placed, {len(set(counts) & vias)} via cells of the database"
                  + (f", differences: {len(problems)}" if problems else "")
                  + (f", empty by design: {' '.join(empty)}" if empty and not problems else ""))

    # layers: every layer with wires or supply wires, and the pin layer of every terminal's layer
    expected = {}
    for name in database["layers"]:
        expected[name] = layer_map.get(name)
    for shapes in database["pins"].values():
        for shape in shapes:
            expected[f"{shape[0]}.PIN"] = layer_map.get(f"{shape[0]}.PIN")
    missing = sorted(name for name, number in expected.items() if number is None or number not in layers)
    results.judge(not missing, f"gds {level}: layers {' '.join(sorted(expected))} present"
                  + (f", missing {' '.join(missing)}" if missing else ""))

    box = top.dbbox()
    die = [value / database["dbu"] for value in database["die"]]
    same = all(abs(a - b) < 1e-3 for a, b in zip((box.left, box.bottom, box.right, box.top), die))
    results.judge(same, f"gds {level}: top cell spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                  f"die {' '.join(f'{value:.3f}' for value in die)} um")
    return {cell.name: child_counts(cell) for cell in cells.values()}


def child_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    return counts


# A block's layout inside its parent's GDS must be the block's own, cell for cell.
def check_nested_gds(results, layouts):
    for parent, cells in layouts.items():
        for level, own in layouts.items():
            if level == parent or level not in cells:
                continue
            nested = cells[level]
            same = nested == own[level]
            results.judge(same, f"gds {parent}: cell {level} places {sum(nested.values()):,} instances of "
                          f"{len(nested)} cells, {level}.gds {sum(own[level].values()):,} of {len(own[level])}")


# Liberty
# The database session reads each corner's file with the timer, which must parse it. Supply pins are
# taken from the file's pg_pin groups, which the timer does not list.
def check_liberty(results, level, views, database, lef_macro):
    lef_pins = set(lef_macro["pins"])
    for corner in CORNERS:
        path = views / f"{level}_{corner}.lib"
        state, file, cells = database["liberty"].get(corner, ("missing", str(path), []))
        if state != "read":
            results.judge(False, f"liberty {level} {corner}: {state} {file} {' '.join(cells)}")
            continue
        ports = set(database["ports"].get(corner, {}))
        ports |= set(re.findall(r'pg_pin\s*\(\s*"?([^"\s)]+)"?\s*\)', path.read_text()))
        missing = sorted(lef_pins - ports)
        extra = sorted(ports - lef_pins)
        problems = ([f"missing {' '.join(missing[:8])}"] if missing else []) + \
                   ([f"not in the LEF {' '.join(extra[:8])}"] if extra else [])
        results.judge(cells[1:] == [level] and not problems,
                      f"liberty {level} {corner}: parsed, cell {' '.join(cells[1:])}, {len(ports)} ports against "
                      f"{len(lef_pins)} LEF pins" + (", " + ", ".join(problems) if problems else ""))


# netlist and parasitics
# The netlist is written without the tap cells, and must hold every other instance of the database.
def check_netlist(results, level, views, database, lef_macro):
    path = views / f"{level}.v"
    modules = read_verilog([path])
    if level not in modules:
        raise ViewError(f"{path} has no module {level}")
    module = modules[level]
    ports = {bit for port in module.ports for bit in module.bits(port)}
    signal_pins = {name for name, pin in lef_macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    counts = {}
    for master, _ in module.instances.values():
        counts[master] = counts.get(master, 0) + 1
    expected = {master: count for master, count in database["masters"].items() if not master.startswith("TAPCELL")}
    differences = sorted(master for master in set(counts) | set(expected) if counts.get(master) != expected.get(master))
    taps = sum(count for master, count in database["masters"].items() if master.startswith("TAPCELL"))
    results.judge(ports == signal_pins and not differences,
                  f"netlist {level}: {len(ports)} port bits against {len(signal_pins)} signal pins of the LEF, "
                  f"{sum(counts.values()):,} instances as the database without its {taps:,} tap cells"
                  + (f", masters differ: {' '.join(differences[:8])}" if differences else "")
                  + (f", ports differ: {' '.join(sorted(ports ^ signal_pins)[:8])}" if ports != signal_pins else ""))

    for mode in ("func", "shift"):
        sdc = views / f"{level}.{mode}.sdc"
        source = Path("constraints") / f"{level}.{mode}.sdc"
        same = sdc.is_file() and source.is_file() and sdc.read_bytes() == source.read_bytes()
        results.judge(same, f"sdc {level} {mode}: {'same as' if same else 'differs from'} {source}, read by the timing sessions below")

    spef = views / f"{level}.spef"
    with open(spef) as stream:
        head = stream.read(4096)
    found = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    results.judge(bool(found) and found.group(1) == level,
                  f"spef {level}: design {found.group(1) if found else 'not named'}, read by the timing sessions below")


# spare cell list
# Every spare of the database stands in the list with its cell and place, and the list holds nothing else.
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}


def check_spares(results, level, views, database):
    path = views / f"{level}_spares.tsv"
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "kind", "island"]:
        raise ViewError(f"{path} has no header line")
    listed = {}
    islands = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
        name, kind, island, master, x, y, orient = fields
        if not name.endswith(f"_{kind}") or f"_{island}_" not in name:
            raise ViewError(f"{path}:{number}: {name} is not of kind {kind} in island {island}")
        dbu = database["dbu"]
        islands.add(island)
        listed[name] = (master, round(float(x) * dbu), round(float(y) * dbu), DEF_ORIENTS.get(orient, orient))
    expected = {name: entry[:4] for name, entry in database["spares"].items()}
    loose = [name for name, entry in database["spares"].items() if entry[4] not in ("FIRM", "LOCKED")]
    wrong = sorted(name for name in set(listed) | set(expected) if listed.get(name) != expected.get(name))
    results.judge(bool(expected) and not wrong and not loose,
                  f"spares {level}: {len(listed)} listed in {len(islands)} islands against {len(expected)} in the database, "
                  f"cell, place and orientation" + (f", differ: {' '.join(wrong[:6])}" if wrong else "")
                  + (f", not fixed: {' '.join(loose[:6])}" if loose else ""))


# timing
# The view analysis times the top with the partition's timing view, the flat one with both levels'
# netlists and parasitics. They must agree at the top's registers. The output budgets follow the register
# nearest the mean clock arrival, which moves with the partitions' registers in flat timing, so the ports'
# slacks and those over every endpoint are reported only.
def read_timing(path):
    if not path.is_file():
        raise ViewError(f"no timing result {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        values[key] = rest
    return values


def check_timing(results, check, tolerance):
    for corner in ("SS", "FF"):
        view = read_timing(check / f"timing_view_{corner}_func.txt")
        flat = read_timing(check / f"timing_flat_{corner}_func.txt")
        for side in ("setup", "hold"):
            for key, judged in ((f"registers_{side}", True), (f"ports_{side}", False), (f"all_{side}", False)):
                if key not in view or key not in flat:
                    raise ViewError(f"timing at {corner} gives no {key}")
                view_slack = float(view[key].split()[0])
                flat_slack = float(flat[key].split()[0])
                difference = view_slack - flat_slack
                what = (f"timing {key.replace('_', ' ')} at {corner}: view {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                        f"difference {difference:+.1f} ps")
                if judged:
                    results.judge(abs(difference) <= tolerance, f"{what}, at most {tolerance:.1f} ps")
                else:
                    results.report(what)
    for name, what in (("timing_view_SS_shift.txt", "top in shift mode with the functional view"),
                       ("timing_alone_SS_func.txt", "partition alone, functional mode"),
                       ("timing_alone_SS_shift.txt", "partition alone, shift mode")):
        values = read_timing(check / name)
        results.report(f"timing {what} at SS: setup {values['all_setup']} ps, hold {values['all_hold']} ps, "
                       f"constraints {values['read'].split(', ')[0]} read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with a subfolder of views for each level")
    parser.add_argument("--check", required=True, help="folder with the database records and timing results")
    parser.add_argument("--layer-map", required=True, help="technology file with the GDS layer map")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--levels", nargs="+", default=["kudu_port", "kudu_edf"])
    parser.add_argument("--lef", action="append", default=[], metavar="LEVEL=PATH", help="another LEF for a level")
    arguments = parser.parse_args()

    results = Results()
    views = Path(arguments.views)
    check = Path(arguments.check)
    lefs = dict(entry.split("=", 1) for entry in arguments.lef)
    try:
        with open(arguments.targets, "rb") as stream:
            targets = tomllib.load(stream)
        tolerance = float(targets["timing"]["register_slack_tolerance_ps"])
        empty_patterns = list(targets["gds"]["empty_cells"])
        layer_map = read_layer_map(arguments.layer_map)
        layouts = {}
        for level in arguments.levels:
            folder = views / level
            database = read_database(check / f"{level}_database.txt")
            if database["level"] != level:
                raise ViewError(f"the database record of {level} is of {database['level']}")
            lef = Path(lefs.get(level, folder / f"{level}.lef"))
            results.note(f"{level}: database {database['database']}, views {folder}, LEF {lef}")
            macro = check_lef(results, level, lef, database)
            layouts[level] = check_gds(results, level, folder / f"{level}.gds", database, layer_map, empty_patterns)
            check_liberty(results, level, folder, database, macro)
            check_netlist(results, level, folder, database, macro)
            check_spares(results, level, folder, database)
        check_nested_gds(results, {level: cells for level, cells in layouts.items() if cells})
        check_timing(results, check, tolerance)
    except (ViewError, NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        results.judge(False, f"views: the check stopped: {error}")

    results.note("")
    results.note("read back: LEF size, pins, directions, layers, sides and shapes; GDS top cell, cells, instance counts, "
                 "layers and extent; Liberty of every corner parsed, with its ports; netlist ports and instances; "
                 "the partition's cell in the top's GDS; SPEF design name and annotation; the spare cell list against the database; SDC of both modes at both levels, "
                 "against the checkout and read strictly; "
                 "top timing with the partition's view against flat timing at SS and FF")
    results.note("not read back: GDS shapes against the database's (no XOR), LEF obstructions, Liberty arcs and "
                 "the TT corner beyond parsing, shift-mode timing of the partition's view (written in functional mode), "
                 "SPEF values beyond the timing sessions")
    print("\n".join(results.lines))
    verdict = "PASS" if results.failures == 0 else "FAIL"
    print(f"{verdict} views: {results.checks - results.failures} of {results.checks} checks pass")
    return 0 if results.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
