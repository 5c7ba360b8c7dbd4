#!/usr/bin/env python3
"""Writes damaged copies of an ifu scan view (SCANDEF) for the scan view check."""
import re
import sys
from pathlib import Path


def chain_lines(lines, chain):
    """Indexes of the comment line, of every flop line and of the closing line of chain_<chain>."""
    try:
        first = lines.index(f"- chain_{chain}")
    except ValueError:
        sys.exit(f"scan_view_bad: the view has no chain_{chain}")
    comment = first - 1
    if not lines[comment].startswith(f"# chain_{chain}:"):
        sys.exit(f"scan_view_bad: chain_{chain} has no comment line")
    flops = []
    end = None
    for index in range(first + 1, len(lines)):
        if "( IN " in lines[index]:
            flops.append(index)
        elif lines[index].strip().endswith(";"):
            end = index
            break
    if len(flops) < 1000 or end is None:
        sys.exit(f"scan_view_bad: chain_{chain} lists only {len(flops)} flops or has no end")
    return comment, flops, end


def replace(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"scan_view_bad: {old!r} is not found exactly once")
    return text.replace(old, new)


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().split("\n")
    out.mkdir(parents=True, exist_ok=True)

    def write(name, changed):
        (out / f"{name}.scandef").write_text("\n".join(changed))

    # chain_2: its 300th and 301st flops exchanged
    _, flops, _ = chain_lines(lines, 2)
    changed = list(lines)
    changed[flops[299]], changed[flops[300]] = lines[flops[300]], lines[flops[299]]
    write("scan_swapped", changed)
    swapped = lines[flops[299]].split()[0]

    # chain_4: its 700th flop left out, with the comment's count lowered to match
    comment, flops, _ = chain_lines(lines, 4)
    changed = list(lines)
    changed[comment] = re.sub(r": (\d+) flops", lambda match: f": {int(match.group(1)) - 1} flops", lines[comment])
    dropped = changed.pop(flops[699]).split()[0]
    write("scan_dropped", changed)

    # chain_3 stopping at chain 5's port, in its entry and its comment
    text = "\n".join(lines)
    text = replace(text, "+ STOP PIN scan_out[3] ;", "+ STOP PIN scan_out[5] ;")
    text = replace(text, "to scan_out[3]\n", "to scan_out[5]\n")
    (out / "scan_crossed_stop.scandef").write_text(text)

    # chain_6: the data pin named as the IN pin of its 10th flop
    _, flops, _ = chain_lines(lines, 6)
    changed = list(lines)
    changed[flops[9]] = replace(lines[flops[9]], "( IN SI )", "( IN D )")
    write("scan_wrong_in", changed)

    # chain_7: Q named as the OUT pin of its last flop, which has only QN
    _, flops, _ = chain_lines(lines, 7)
    changed = list(lines)
    changed[flops[-1]] = replace(lines[flops[-1]], "( OUT QN )", "( OUT Q )")
    write("scan_wrong_out", changed)

    # chain_0: one inversion too few in its comment, as if a chain inverter were left out
    comment, _, _ = chain_lines(lines, 0)
    changed = list(lines)
    changed[comment] = re.sub(r"(\d+) inversions", lambda match: f"{int(match.group(1)) - 1} inversions",
                              lines[comment])
    write("scan_inversions", changed)

    # chain_1: a flop line whose OUT pin lost its closing parenthesis
    _, flops, _ = chain_lines(lines, 1)
    changed = list(lines)
    changed[flops[49]] = lines[flops[49]].rstrip(" )")
    write("scan_unreadable", changed)
    unreadable = flops[49] + 1

    # the file cut off inside chain_5
    _, flops, _ = chain_lines(lines, 5)
    write("scan_truncated", lines[:flops[500]])

    # chain_7 gone, with SCANCHAINS still at 8
    comment, _, end = chain_lines(lines, 7)
    write("scan_chain_missing", lines[:comment] + lines[end + 1:])

    print(f"scan_view_bad: chain_2 swapped at {swapped}, chain_4 without {dropped}, chain_3 stopping at "
          f"scan_out[5], wrong IN and OUT pins on chains 6 and 7, chain_0's inversions, line {unreadable} "
          f"unreadable, cut inside chain_5, chain_7 gone")


if __name__ == "__main__":
    main()
