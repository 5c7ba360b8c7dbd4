#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 cells that a netlist uses, written from their Liberty."""
import gzip
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
VT_NAMES = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class ModelError(Exception):
    pass


def liberty_files(corner="TT"):
    files = []
    for vt in VT_NAMES:
        for group in GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no {group} {vt} {corner} Liberty in {LIB_DIR}")
            files.append(found[0])
    return files


def macro_liberty_files(names):
    files = []
    for name in names:
        path = LIB_DIR / f"{name}.lib"
        if not path.is_file():
            raise ModelError(f"no Liberty for macro {name} in {LIB_DIR}")
        files.append(path)
    return files


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def used_masters(netlist_text, top):
    """Masters instantiated by the top module of a flat netlist, with their instance counts."""
    counts = {}
    connected = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
    for match in pattern.finditer(netlist_text):
        name = match.group(1)
        if name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        counts[name] = counts.get(name, 0) + 1
        if not match.group(3):
            connected.add(name)
    counts.pop(top, None)
    return counts, connected


# Liberty cell reading

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")


def parse_cell(lines):
    cell = {"pins": {}, "ff": None, "latch": None, "statetable": False, "icg": None}
    stack = []
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        group = GROUP.match(line)
        if group:
            kind, args = group.group(1), [arg.strip().strip('"') for arg in group.group(2).split(",")]
            if kind == "pin":
                cell["pins"].setdefault(args[0], {})
            elif kind in ("ff", "latch"):
                cell[kind] = {"vars": args}
            elif kind == "statetable":
                cell["statetable"] = True
            stack.append((kind, args))
            opens -= 1
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if not stack:
                    if key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                elif stack[-1][0] == "pin":
                    cell["pins"][stack[-1][1][0]][key] = value
                elif stack[-1][0] in ("ff", "latch"):
                    cell[stack[-1][0]][key] = value
        stack += [("other", [])] * opens
        del stack[len(stack) - min(closes, len(stack)):]
    return cell


def read_cells(files, wanted):
    """Cell descriptions for every wanted name, read from the Liberty files."""
    cells = {}
    for path in files:
        with open_text(path) as handle:
            current = None
            body = []
            for line in handle:
                if "cell" in line and "(" in line:
                    match = CELL.match(line)
                    if match:
                        if current:
                            cells[current] = parse_cell(body)
                        current = match.group(1) if match.group(1) in wanted and match.group(1) not in cells else None
                        body = []
                        continue
                if current:
                    body.append(line)
            if current:
                cells[current] = parse_cell(body)
    return cells


# Liberty expressions to Verilog

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def expression(text, names):
    """Liberty boolean function to a Verilog expression; names maps Liberty variables to Verilog ones."""
    tokens = []
    for word, constant, symbol in TOKEN.findall(text):
        if word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("name", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = f"~({primary()})"
        elif kind == "op" and value == "(":
            result = f"({parse_or()})"
            if take() != ("op", ")"):
                raise ModelError(f"unbalanced Liberty function: {text}")
        elif kind == "name":
            if value in ("0", "1"):
                result = f"1'b{value}"
            elif value in names:
                result = names[value]
            else:
                raise ModelError(f"unknown name {value} in Liberty function: {text}")
        else:
            raise ModelError(f"cannot read Liberty function: {text}")
        while peek() == ("op", "'"):
            take()
            result = f"~({result})"
        return result

    def parse_and():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                terms.append(primary())
            elif kind == "name" or (kind == "op" and value in ("(", "!")):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = parse_or()
    if position != len(tokens):
        raise ModelError(f"trailing text in Liberty function: {text}")
    return result


def single_edge(text, names):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", text)
    if not match or match.group(2) not in names:
        raise ModelError(f"clock expression {text} is not one pin")
    return ("negedge" if match.group(1) else "posedge"), names[match.group(2)]


def model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output", "inout")]
    inputs = [pin for pin in ports if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in ports if pins[pin]["direction"] != "input"]
    names = {pin: pin for pin in inputs}
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"][0], ff["vars"][1]
        for key in ("clear", "preset"):
            if key in ff:
                raise ModelError(f"{name} has an asynchronous {key}, which these models do not cover")
        edge, clock = single_edge(ff["clocked_on"], names)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        lines.append(f"  always @({edge} {clock}) {state} <= {expression(ff['next_state'], names)};")
        names.update({state: state, inverse: inverse})
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"][0], latch["vars"][1]
        enable = expression(latch["enable"], names)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        lines.append(f"  always @(*) if ({enable}) {state} = {expression(latch['data_in'], names)};")
        names.update({state: state, inverse: inverse})
    elif cell["statetable"]:
        # Integrated clock gate: the enable (with the test enable before the latch) is latched while
        # the clock is low, and the state function gives the gated clock.
        if cell["icg"] not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ModelError(f"{name} has a state table that is not a known clock gate ({cell['icg']})")
        enable = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"]
        test = [pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true"]
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        if len(enable) != 1 or len(clock) != 1 or len(test) > 1:
            raise ModelError(f"{name}: cannot find the clock gate's clock, enable and test pins")
        internal = [pin for pin, attributes in pins.items() if attributes.get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        data = " | ".join([enable[0]] + test)
        lines.append(f"  reg {state};")
        lines.append(f"  always @(*) if (!{clock[0]}) {state} = {data};")
        names[state] = state

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ModelError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(netlist, out, top, macros=()):
    """Writes models of every standard cell in the netlist to out; returns the master counts."""
    masters, connected = used_masters(Path(netlist).read_text(), top)
    wanted = {name for name in masters if name not in macros}
    cells = read_cells(liberty_files(), wanted)
    # taps, fill and decap have no Liberty and no connection in the netlist
    empty = sorted(name for name in wanted - set(cells) if name not in connected)
    missing = sorted(wanted - set(cells) - set(empty))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing[:5])}")
    text = ["`timescale 1ns/1ps", "// Zero-delay models written from the kit's typical Liberty"]
    text += [model(name, cells[name]) for name in sorted(set(cells))]
    text += [f"module {name} ();\nendmodule\n" for name in empty]
    Path(out).write_text("\n".join(text))
    return masters


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: cell_models.py NETLIST OUT.v TOP")
    try:
        counts = write_models(sys.argv[1], sys.argv[2], sys.argv[3], ("fakeram_256x64", "fakeram7_64x256"))
    except (ModelError, OSError) as error:
        sys.exit(f"cell_models: {error}")
    print(f"cell_models: {len(counts)} masters written to {sys.argv[2]}")
