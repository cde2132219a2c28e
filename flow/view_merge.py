#!/usr/bin/env python3
# ============================================================================
# view_merge.py : one timing view from two models of the same layout
# ============================================================================
# write_timing_model gives each input's setup and hold check and each
# output's clock-to-output table from one propagation, with one clock
# transition at the clock pin. A hold check at an input is bound by the
# slowest clock edge the top may deliver, since the tile's registers are then
# clocked latest; a clock-to-output table for hold at the top is bound by the
# fastest edge, since the tile's outputs then change earliest. The fast-corner
# view therefore takes its input checks and clock tree paths from a model
# written with the clock's full transition range (--checks) and its
# clock-to-output tables from one written with the fastest edge (--arcs).
#
# Both files come from the same session and differ in their numbers alone.
# Any other difference stops the merge.
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")
OUTPUT_ARC = re.compile(r"^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;")


def shape(line):
    return NUMBER.sub("#", line)


def output_arc_ranges(lines):
    """Line ranges (first, last) of the timing() groups that are clock-to-output arcs."""
    ranges = []
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith("timing()"):
            depth = 0
            last = index
            while last < len(lines):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
                last += 1
            if depth != 0:
                raise ValueError(f"the timing() group at line {index + 1} does not close")
            if any(OUTPUT_ARC.match(line) for line in lines[index:last + 1]):
                ranges.append((index, last))
            index = last + 1
        else:
            index += 1
    return ranges


def merge(checks_lines, arcs_lines, name):
    if len(checks_lines) != len(arcs_lines):
        raise ValueError(f"the models differ in length ({len(checks_lines)} and {len(arcs_lines)} lines)")
    for number, (check, arc) in enumerate(zip(checks_lines, arcs_lines), start=1):
        if number > 1 and shape(check) != shape(arc):
            raise ValueError(f"line {number} differs in more than its numbers:\n  {check.rstrip()}\n  {arc.rstrip()}")
    ranges = output_arc_ranges(checks_lines)
    if not ranges:
        raise ValueError("no clock-to-output arc was found in the models")
    merged = list(checks_lines)
    for first, last in ranges:
        merged[first:last + 1] = arcs_lines[first:last + 1]
    merged[0] = re.sub(r"library\s*\(\s*[^)]*?\s*\)", f"library ({name})", merged[0])
    return merged, len(ranges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="model with the clock's full transition range")
    parser.add_argument("--arcs", required=True, help="model with the clock's fastest edge")
    parser.add_argument("--name", required=True, help="library name of the merged view")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.checks) as handle:
            checks_lines = handle.readlines()
        with open(arguments.arcs) as handle:
            arcs_lines = handle.readlines()
        merged, taken = merge(checks_lines, arcs_lines, arguments.name)
    except (OSError, ValueError) as error:
        print(f"view_merge: FAIL  {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.writelines(merged)
    print(f"view_merge: {taken} clock-to-output arcs from {arguments.arcs}, checks from {arguments.checks}, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
