#!/usr/bin/env python3
# ============================================================================
# liberty_order.py  Timing groups of a written timing view in a fixed order
# ============================================================================
"""
  liberty_order.py FILE

write_timing_model writes the timing groups of a pin that more than one
clock constrains in an order that changes from one session to the next
(the top's scan_en, on clk and pclk), so two sessions on one database
wrote two files. This rewrites FILE in place with each pin's timing
groups ordered by related pin, the order among groups of one related pin
and everything else as written. Exits 1 on a file whose
braces do not close or that has no timing group."""

import sys


def block_end(lines, start):
    """Index of the line that closes the block opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError("block from line %d does not close" % (start + 1))


def group_key(group):
    for line in group:
        text = line.strip()
        if text.startswith("related_pin"):
            return text
    return ""


def ordered(lines):
    """The lines with every run of neighbouring timing groups sorted."""
    result = []
    groups_seen = 0
    index = 0
    while index < len(lines):
        if lines[index].strip() != "timing() {":
            result.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and lines[index].strip() == "timing() {":
            end = block_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
        groups_seen += len(groups)
        for group in sorted(groups, key=group_key):
            result.extend(group)
    return result, groups_seen


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    lines = open(path).read().splitlines(True)
    try:
        block_end(lines, next(index for index, line in enumerate(lines) if "{" in line))
        result, groups = ordered(lines)
    except (StopIteration, ValueError) as error:
        print("liberty_order: %s: %s" % (path, error or "no block"))
        return 1
    if groups == 0:
        print("liberty_order: %s has no timing group" % path)
        return 1
    moved = sum(1 for old, new in zip(lines, result) if old != new)
    with open(path, "w") as stream:
        stream.writelines(result)
    print("liberty_order: %s, %d timing groups, %d lines moved" % (path, groups, moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
