#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("classes", help="the *_classes.mk that the simulator compiler wrote")
parser.add_argument("--limit", type=int, default=4_000_000, help="source size in bytes above which a class is compiled without optimization")
args = parser.parse_args()

folder = os.path.dirname(os.path.abspath(args.classes))
text = open(args.classes).read()
block = re.search(r"VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", text)
if block is None:
    sys.exit(f"{args.classes}: no VM_CLASSES_FAST list")
names = re.findall(r"  (\S+) \\", block.group(1))
missing = [name for name in names if not os.path.exists(os.path.join(folder, name + ".cpp"))]
if missing:
    sys.exit(f"{args.classes}: no source for {' '.join(missing)}")

large = [name for name in names if os.path.getsize(os.path.join(folder, name + ".cpp")) > args.limit]
kept = "".join(f"  {name} \\\n" for name in names if name not in large)
text = text.replace(block.group(0), "VM_CLASSES_FAST += \\\n" + kept)
if large:
    text += "\nVM_CLASSES_SLOW += " + " ".join(large) + "\n"
open(args.classes, "w").write(text)
print("without optimization:", " ".join(large) if large else "none")
