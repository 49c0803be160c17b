#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Design  # noqa: E402
from scan_netlist import connection, read_cell_pins, read_modules, reconnect, replace_cell  # noqa: E402


def flop_at(design, top, place):
    chain, position = (int(part) for part in place.split(":"))
    flops = [stage[3] for stage in chain_stages(design, top, chain) if stage[0] == "flop"]
    if not 1 <= position <= len(flops):
        sys.exit(f"chain {chain} holds {len(flops)} flops, not {position}")
    return flops[position - 1]


def chain_stages(design, top, chain):
    _, stages = design.trace(top, f"scan_out[{chain}]", "")
    if any("/" in stage[1] for stage in stages):
        sys.exit(f"chain {chain} runs through a block, and only the top's own flops can be changed")
    return list(reversed(stages))


def stage_pins(design, stage):
    instance = stage[3]
    if stage[0] == "flop":
        return "SI", "QN"
    outputs = [pin for pin in instance.pins if design.pin_direction(instance, pin) == "output"]
    return "A", outputs[0]


def move_to_end(text, design, top, source, first, last, target):
    """Move flops first to last of the source chain, with the stages between them, to the end of the
    target chain, ahead of the buffer that drives its scan_out."""
    stages = chain_stages(design, top, source)
    flops = [index for index, stage in enumerate(stages) if stage[0] == "flop"]
    if not 1 <= first <= last <= len(flops):
        sys.exit(f"chain {source} holds {len(flops)} flops, not {first} to {last}")
    start, stop = flops[first - 1], flops[last - 1]
    if stop + 1 >= len(stages):
        sys.exit(f"flop {last} of chain {source} drives scan_out directly")
    after = stages[stop + 1]
    end = chain_stages(design, top, target)[-1]
    if end[0] == "flop":
        sys.exit(f"chain {target} ends on a flop without an output buffer")
    if after[3] is end[3]:
        sys.exit(f"flops {first} to {last} of chain {source} already end chain {target}")

    head, tail = stages[start], stages[stop]
    head_input, _ = stage_pins(design, head)
    _, tail_output = stage_pins(design, tail)
    after_input, _ = stage_pins(design, after)
    end_input, _ = stage_pins(design, end)
    feed = connection(text, head[3].cell, head[3].name, head_input)
    end_feed = connection(text, end[3].cell, end[3].name, end_input)
    segment = connection(text, tail[3].cell, tail[3].name, tail_output)
    text = reconnect(text, after[3].cell, after[3].name, after_input, feed)
    text = reconnect(text, head[3].cell, head[3].name, head_input, end_feed)
    return reconnect(text, end[3].cell, end[3].name, end_input, segment)


def first_sync_flop(design, top, chain):
    flops = [stage for stage in chain_stages(design, top, chain) if stage[0] == "flop"]
    for position, stage in enumerate(flops, 1):
        if design.first_sync_stage(stage[2], stage[3], design.clock_root(stage[2], stage[3])):
            return position, stage[3]
    sys.exit(f"chain {chain} holds no first synchronizer stage")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with the faults of a test case, at chain positions counted from scan_in.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist to change")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that it instantiates")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    modules = read_modules(args.netlist)
    for path in args.blocks:
        modules.update(read_modules(path))
    design = Design(modules, read_cell_pins(args.cells))
    changes = 0
    for line in Path(args.case).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "mutate":
            continue
        operation, places = words[1], words[2:]
        if operation == "flip-parity":
            print(f"flip-parity {' '.join(places)} in the chain list")
            changes += 1
            continue
        if operation == "end-on-sync-stage" and len(places) == 1:
            chain = int(places[0])
            position, flop = first_sync_flop(design, args.top, chain)
            text = move_to_end(text, design, args.top, chain, position, position, chain)
            print(f"end-on-sync-stage {chain}: flop {position} ({flop.name}) moved to the end of the chain")
            changes += 1
            continue
        if operation == "lengthen" and len(places) == 3:
            chain, length, donor = (int(word) for word in places)
            held = sum(stage[0] == "flop" for stage in chain_stages(design, args.top, chain))
            if length <= held or chain == donor:
                sys.exit(f"{args.case}: chain {chain} already holds {held} flops")
            text = move_to_end(text, design, args.top, donor, 1, length - held, chain)
            print(f"lengthen {chain} from {held} to {length} flops with flops 1 to {length - held} of chain {donor}")
            changes += 1
            continue
        flops = [flop_at(design, args.top, place) for place in places]
        if operation == "swap-scan-input" and len(flops) == 2:
            first, second = flops
            first_input = connection(text, first.cell, first.name, "SI")
            second_input = connection(text, second.cell, second.name, "SI")
            text = reconnect(text, first.cell, first.name, "SI", second_input)
            text = reconnect(text, second.cell, second.name, "SI", first_input)
        elif operation == "falling-edge" and len(flops) == 1:
            flop = flops[0]
            text = replace_cell(text, flop.cell, flop.name, flop.cell.replace("SDFH", "SDFL", 1))
        elif operation == "tie-scan-enable" and len(flops) == 1:
            text = reconnect(text, flops[0].cell, flops[0].name, "SE", "1'b0")
        else:
            sys.exit(f"{args.case}: cannot read {line!r}")
        changes += 1
        print(f"{operation} {' '.join(f'{place} ({flop.name})' for place, flop in zip(places, flops))}")
    if not changes:
        sys.exit(f"{args.case} names no change")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
