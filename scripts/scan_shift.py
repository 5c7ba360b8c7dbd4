#!/usr/bin/env python3
"""Gate-level scan shift through every chain of a placed or final ifu netlist, in Icarus (four-state)."""
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = netlist.ROOT
CHAINS = 8
PATTERN_BITS = 128
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")


class ShiftError(Exception):
    pass


def trace_chain(design, chain):
    """Follows scan_in[chain] through SI pins and buffers to an output port. Returns the flops in order,
    the number of inversions and the port reached, or raises ShiftError where the chain forks or breaks."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    outputs = {design.net_of_output(f"scan_out[{bit}]"): bit for bit in range(CHAINS)}
    seen = set()
    while True:
        # the scan path may pass buffers and inverters before the next SI pin or the output port
        frontier = [(net, 0)]
        found = []
        while frontier:
            current, parity = frontier.pop()
            if current in outputs:
                found.append(("port", outputs[current], parity))
            for instance, pin in design.loads.get(current, []):
                master, pins = design.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif PASS_THROUGH.match(master) or INVERTER.match(master):
                    output = pins.get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, parity + (1 if INVERTER.match(master) else 0)))
        where = f"after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
        if len(found) != 1:
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found[:3]) or "nothing"
            raise ShiftError(f"chain {chain} {'breaks' if not found else 'forks'} {where}: it reaches {kinds}")
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            if name != chain:
                raise ShiftError(f"chain {chain} ends at scan_out[{name}] {where}")
            return flops, inversions
        if name in flops:
            raise ShiftError(f"chain {chain} loops back to {name} {where}")
        master, pins = design.instances[name]
        if pins.get("SE") is None:
            raise ShiftError(f"scan flop {name} has no SE connection")
        flops.append(name)
        # a scan flop of this kit has only QN, so each one inverts
        if "QN" in pins:
            inversions += 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            raise ShiftError(f"chain {chain} breaks at {name}, whose output is open")


def simulate(design, work, cycles, patterns):
    cell_file = work / "cells.v"
    cell_models.write_models(design.path, cell_file, netlist.TOP, netlist.MACROS)
    models = netlist.macro_models(work)
    pattern_file = work / "patterns.mem"
    pattern_file.write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
               str(ROOT / "tests/scan/scan_shift_tb.v"), str(design.path), str(cell_file), *map(str, models)]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise ShiftError("iverilog failed:\n" + build.stderr[-3000:])
    run = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+patterns={pattern_file}"],
                         capture_output=True, text=True, timeout=3600)
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]{8})$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(samples) != cycles:
        raise ShiftError(f"the shift simulation did not finish ({len(samples)} of {cycles} cycles sampled), "
                         f"see {work / 'vvp.log'}")
    return [[samples[cycle][chain] for cycle in range(cycles)] for chain in range(CHAINS)]


def matches(sent, received, latency, invert):
    checked = 0
    for cycle in range(len(received) - latency):
        expected = str(sent[cycle] ^ invert)
        if received[cycle + latency] != expected:
            return False, checked
        checked += 1
    return checked > 0, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="OpenROAD database whose netlist is shifted")
    source.add_argument("--netlist", help="flat Verilog netlist of sandgrouse_ifu")
    parser.add_argument("--work", default="build/checks/scan", help="folder for the run's files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if arguments.odb:
            path = work / (Path(arguments.odb).stem + ".v")
            netlist.write_netlist(Path(arguments.odb).resolve(), path)
        else:
            path = Path(arguments.netlist).resolve()
        design = netlist.Netlist(path)
        scan_flops = sorted(name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master))
        plain_flops = [name for name, (master, _) in design.instances.items() if re.match(r"^DFF", master)]
        print(f"scan_shift: {path.name}, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
        if not scan_flops:
            raise ShiftError("the netlist has no scan flops")
        if plain_flops:
            failures.append(f"{len(plain_flops)} flops are not scan flops, for example {plain_flops[0]}")
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in design.ports:
                raise ShiftError(f"the netlist has no port {port}")

        # structure: the expected length and inversion of each chain
        traced = {}
        for chain in range(CHAINS):
            try:
                traced[chain] = trace_chain(design, chain)
            except ShiftError as error:
                failures.append(str(error))
        on_chains = [flop for flops, _ in traced.values() for flop in flops]
        if len(traced) == CHAINS and sorted(on_chains) != scan_flops:
            failures.append(f"the chains hold {len(on_chains)} flops ({len(set(on_chains))} distinct) "
                            f"of the netlist's {len(scan_flops)} scan flops")

        # simulation: a random pattern on every scan_in, scan_en high, clock at 10 ns
        longest = max([len(flops) for flops, _ in traced.values()] + [2 * len(scan_flops) // CHAINS])
        cycles = longest + PATTERN_BITS
        generator = random.Random(arguments.seed)
        patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
        received = simulate(design, work, cycles, patterns)

        for chain in range(CHAINS):
            if chain in traced:
                flops, inversions = traced[chain]
                good, checked = matches(patterns[chain], received[chain], len(flops), inversions % 2)
                if good and checked >= PATTERN_BITS:
                    print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
                          f"{checked} bits shifted through and checked")
                    continue
                expected = f"after {len(flops)} cycles, {'inverted' if inversions % 2 else 'not inverted'}"
            else:
                expected = "at any length"
            unknown = sum(1 for value in received[chain][-PATTERN_BITS:] if value not in "01")
            # what scan_out[chain] carries instead, for the report
            seen = "no scan_in pattern at any length"
            for source in [chain] + [other for other in range(CHAINS) if other != chain]:
                for latency in range(1, cycles - PATTERN_BITS + 1):
                    for invert in (0, 1):
                        if matches(patterns[source], received[chain], latency, invert)[0]:
                            seen = (f"scan_in[{source}] after {latency} cycles, "
                                    f"{'inverted' if invert else 'not inverted'}")
                            break
                    else:
                        continue
                    break
                else:
                    continue
                break
            failures.append(f"chain {chain}: scan_out[{chain}] does not carry scan_in[{chain}] {expected}; "
                            f"it carries {seen} ({unknown} unknown bits in its last {PATTERN_BITS})")
    except (ShiftError, netlist.NetlistError, cell_models.ModelError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        print(f"scan_shift: FAIL, {len(failures)} problems ({elapsed:.0f} s)")
        sys.exit(1)
    lengths = ", ".join(str(len(traced[chain][0])) for chain in range(CHAINS))
    print(f"scan_shift: PASS, {CHAINS} chains of {lengths} flops shift at 10 ns ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
