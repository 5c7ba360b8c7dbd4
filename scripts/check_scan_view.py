#!/usr/bin/env python3
"""Scan view (SCANDEF) of the ifu against the chains traced in its routed netlist."""
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

CHAINS = scan_shift.CHAINS
HEADER = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {netlist.TOP} ;"]
NAME = r"(?:\\.|[^\s\\;()])+"
SECTION = re.compile(r"^SCANCHAINS\s+(\d+)\s*;$")
COMMENT = re.compile(r"^#\s*(chain_\d+): (\d+) flops, (\d+) inversions from (\S+) to (\S+)$")
CHAIN = re.compile(rf"^-\s+({NAME})$")
PARTITION = re.compile(rf"^\+\s+PARTITION\s+({NAME})(\s*;)?$")
START = re.compile(rf"^\+\s+START\s+PIN\s+({NAME})(\s*;)?$")
STOP = re.compile(rf"^\+\s+STOP\s+PIN\s+({NAME})(\s*;)?$")
ORDERED = re.compile(r"^\+\s+ORDERED(\s*;)?$")
FLOP = re.compile(rf"^({NAME})\s+\(\s*IN\s+(\w+)\s*\)\s+\(\s*OUT\s+(\w+)\s*\)(\s*;)?$")


class ViewError(Exception):
    pass


def def_name(text):
    """A DEF name as the netlist spells it: the escapes before brackets and dividers dropped."""
    return re.sub(r"\\(.)", r"\1", text)


def read_view(path):
    """Reads the SCANDEF strictly. Returns the declared chain count and the chains in file order, each
    a dict with its comment, partition, start, stop and flops (name, IN pin, OUT pin)."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")

    declared = None
    chains = []
    chain = None
    comment = None
    header = 0
    state = "header"
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        where = f"line {number} cannot be read: {line}"
        if not line:
            continue

        if state == "header":
            if header == 0 and line.startswith("#"):
                continue
            if line != HEADER[header]:
                raise ViewError(f"{where} (expected {HEADER[header]!r})")
            header += 1
            if header == len(HEADER):
                state = "section"
            continue
        if state == "section":
            match = SECTION.match(line)
            if not match:
                raise ViewError(f"{where} (expected SCANCHAINS)")
            declared = int(match.group(1))
            state = "chains"
            continue
        if state == "end":
            if line != "END DESIGN":
                raise ViewError(f"{where} (expected END DESIGN)")
            state = "done"
            continue
        if state == "done":
            raise ViewError(f"{where} (after END DESIGN)")

        # between chains: a comment line, then the chain's name
        if chain is None:
            if line == "END SCANCHAINS":
                if comment:
                    raise ViewError(f"line {number}: the comment for {comment['name']} has no chain")
                state = "end"
                continue
            match = COMMENT.match(line)
            if match and not comment:
                comment = {"name": match.group(1), "flops": int(match.group(2)),
                           "inversions": int(match.group(3)), "start": match.group(4), "stop": match.group(5)}
                continue
            match = CHAIN.match(line)
            if not match:
                raise ViewError(where)
            chain = {"name": def_name(match.group(1)), "line": number, "comment": comment, "partition": None,
                     "start": None, "stop": None, "flops": None, "open": False}
            comment = None
            continue

        # inside a chain: its members, and the flops of its one ordered list
        for member, pattern in (("partition", PARTITION), ("start", START), ("stop", STOP)):
            match = pattern.match(line)
            if match:
                if chain[member] is not None:
                    raise ViewError(f"{where} (a second {member.upper()} for {chain['name']})")
                chain[member] = def_name(match.group(1))
                chain["open"] = False
                break
        else:
            match = ORDERED.match(line)
            if match:
                if chain["flops"] is not None:
                    raise ViewError(f"{where} (a second ORDERED list for {chain['name']})")
                chain["flops"] = []
                chain["open"] = True
            else:
                match = FLOP.match(line)
                if not match or not chain["open"]:
                    raise ViewError(where)
                chain["flops"].append((def_name(match.group(1)), match.group(2), match.group(3)))
        if match.groups()[-1]:
            chains.append(chain)
            chain = None

    if chain is not None:
        raise ViewError(f"{chain['name']} (line {chain['line']}) has no closing ';'")
    if state != "done":
        raise ViewError(f"{path} ends before {'END DESIGN' if state == 'end' else 'END SCANCHAINS'}")
    return declared, chains


def compare_chain(design, index, entry):
    """The failures of one chain of the view against the netlist's trace of chain `index`."""
    name = f"chain_{index}"
    failures = []
    for member, what in (("comment", "comment line"), ("partition", "PARTITION"), ("start", "START"),
                         ("stop", "STOP"), ("flops", "ORDERED list")):
        if entry[member] is None:
            return [f"{name} has no {what}"]
    if entry["partition"] != name:
        failures.append(f"{name} is in partition {entry['partition']}, not in a partition of its own")
    try:
        flops, inversions = scan_shift.trace_chain(design, index)
    except scan_shift.ShiftError as error:
        return [f"{name}: the netlist's {error}"]

    # ends
    if entry["start"] != f"scan_in[{index}]":
        failures.append(f"{name} starts at {entry['start']}, the netlist's chain {index} at scan_in[{index}]")
    if entry["stop"] != f"scan_out[{index}]":
        failures.append(f"{name} stops at {entry['stop']}, the netlist's chain {index} at scan_out[{index}]")

    # the comment line: length, inversions and ends
    comment = entry["comment"]
    listed = len(entry["flops"])
    if comment["name"] != name:
        failures.append(f"{name} has the comment of {comment['name']}")
    if comment["flops"] != listed:
        failures.append(f"{name} lists {listed} flops, its comment says {comment['flops']}")
    if comment["inversions"] != inversions:
        failures.append(f"{name} has {comment['inversions']} inversions in its comment, "
                        f"{inversions} in the netlist")
    if (comment["start"], comment["stop"]) != (entry["start"], entry["stop"]):
        failures.append(f"{name} has a comment from {comment['start']} to {comment['stop']}, "
                        f"its entry from {entry['start']} to {entry['stop']}")

    # flops in shift order
    if listed != len(flops):
        failures.append(f"{name} has {listed} flops in the view, {len(flops)} in the netlist")
    for position, (view, traced) in enumerate(zip(entry["flops"], flops), 1):
        if view[0] != traced:
            failures.append(f"{name} flop {position} is {view[0]} in the view, {traced} in the netlist")
            break

    # pins: trace_chain reaches a flop only at SI and goes on from QN, else Q
    wrong = []
    for position, ((flop, in_pin, out_pin), traced) in enumerate(zip(entry["flops"], flops), 1):
        if flop != traced:
            break
        pins = design.instances[flop][1]
        reached = "SI"
        continued = "QN" if "QN" in pins else "Q"
        if in_pin != reached or pins.get(in_pin) is None:
            wrong.append(f"{name} flop {position} ({flop}) has IN pin {in_pin}, the chain reaches it at {reached}")
        if out_pin != continued or pins.get(out_pin) is None:
            wrong.append(f"{name} flop {position} ({flop}) has OUT pin {out_pin}, "
                         f"the chain goes on from {continued}")
    if wrong:
        failures.append(wrong[0] + (f" ({len(wrong) - 1} more pins differ)" if len(wrong) > 1 else ""))

    if not failures:
        print(f"{name}: scan_in[{index}] -> scan_out[{index}], {listed} flops, {inversions} inversions, "
              f"as in the netlist")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="SCANDEF file written by flow/scan_view.tcl")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of sandgrouse_ifu")
    arguments = parser.parse_args()

    start = time.time()
    failures = []
    total = 0
    try:
        declared, chains = read_view(arguments.view)
        design = netlist.Netlist(Path(arguments.netlist))
        print(f"check_scan_view: {Path(arguments.view).name} against {Path(arguments.netlist).name}, "
              f"{len(chains)} chains")

        # chain count and names
        names = [chain["name"] for chain in chains]
        expected = [f"chain_{index}" for index in range(CHAINS)]
        if declared != len(chains):
            failures.append(f"SCANCHAINS says {declared}, the view holds {len(chains)} chains")
        if len(chains) != CHAINS:
            failures.append(f"the view holds {len(chains)} chains, the netlist {CHAINS}")
        if names != expected:
            failures.append(f"the chains are named {' '.join(names)}, not {' '.join(expected)}")

        entries = {chain["name"]: chain for chain in chains}
        for index in range(CHAINS):
            if f"chain_{index}" in entries:
                failures.extend(compare_chain(design, index, entries[f"chain_{index}"]))

        # every scan flop of the netlist on exactly one chain
        listed = [flop for chain in chains for flop, _, _ in chain["flops"] or []]
        total = len(listed)
        scan_flops = sorted(name for name, (master, _) in design.instances.items()
                            if scan_shift.SCAN_FLOP.match(master))
        if sorted(listed) != scan_flops:
            failures.append(f"the view lists {total} flops ({len(set(listed))} distinct), "
                            f"the netlist has {len(scan_flops)} scan flops")
    except (ViewError, netlist.NetlistError, OSError, UnicodeDecodeError) as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        more = f" ({len(failures) - 1} more above)" if len(failures) > 1 else ""
        print(f"check_scan_view: FAIL: {failures[0]}{more} ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"check_scan_view: PASS, {CHAINS} chains, {total} flops ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
