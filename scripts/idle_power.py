#!/usr/bin/env python3
"""Idle against full-load standard-cell power of an ifu netlist, from the bench's idle and workload windows."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = netlist.ROOT
LIMIT_PCT = 15.0
PERIODS_NS = ("1.136", "1.092")
TESTS = ("workload", "idle")
WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
ANNOTATED_PCT = 95.0
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


class PowerError(Exception):
    pass


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerError(f"{Path(command[0]).name}: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def build_bench(design, work):
    """Verilator build of the bench around the netlist, reused while its inputs are unchanged."""
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    cell_file = work / "cells.v"
    cell_models.write_models(design.path, cell_file, netlist.TOP, netlist.MACROS)
    sources = [ROOT / name for name in bench["files"]] + [ROOT / "tests/power/power_dump.sv", design.path,
                                                          cell_file, *netlist.macro_models(work)]
    digest = hashlib.sha1()
    for source in sources:
        digest.update(Path(source).read_bytes())
    binary = work / "obj/ifu_power"
    stamp = work / "obj/inputs.sha1"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    # Names that begin with an underscore, as most of a netlist's do, are traced only on request.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--trace", "--trace-underscore", "-j", "3", "--build-jobs", "3",
               "-Mdir", str(work / "obj"), "-o", "ifu_power", *map(str, sources)]
    result = run(command, work / "verilator.log", 3600, cwd=ROOT)
    if result.returncode != 0 or not binary.is_file():
        raise PowerError(f"the Verilator build failed, see {work / 'verilator.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, work, test, period):
    """Runs one bench test on the netlist, then again with a dump of its window."""
    name = f"{test}_{period}"
    plusargs = [f"+test={test}", f"+period_ns={period}"]
    result = run([str(binary), *plusargs], work / f"{name}.log", 1800, cwd=ROOT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not lines or "BENCH PASS" not in lines[-8:] or "BENCH FAIL" in result.stdout:
        raise PowerError(f"the bench run {test} at {period} ns does not pass on the netlist, see {work / name}.log")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
    start_key, end_key = WINDOWS[test]
    if start_key not in figures or end_key not in figures:
        raise PowerError(f"the bench run {test} prints no {start_key} and {end_key}")
    start, end = float(figures[start_key]), float(figures[end_key])
    if not end > start:
        raise PowerError(f"the {test} window is empty ({start} to {end} ns)")

    vcd = work / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    result = run([str(binary), *plusargs, f"+dump_file={vcd}", f"+dump_start_ns={start}", f"+dump_end_ns={end}"],
                 work / f"{name}_dump.log", 1800, cwd=ROOT)
    if result.returncode != 0 or "DUMP DONE" not in result.stdout or not vcd.is_file():
        raise PowerError(f"the dump of the {test} window failed, see {work / name}_dump.log")
    edges = mirror_clock(vcd)
    cycles = (end - start) / float(period)
    if abs(edges - cycles) > 2:
        raise PowerError(f"the {test} dump holds {edges} rising clock edges for a window of {cycles:.0f} cycles")
    return {"start": start, "end": end, "cycles": cycles, "vcd": vcd}


def mirror_clock(vcd):
    """Gives every variable of the bench clock the trace of power_dump's mirror of it, and returns the
    number of rising edges in the window."""
    text = vcd.read_text()
    header_end = text.index("$enddefinitions")
    header = text[:header_end]
    scope = []
    clock_code = mirror_code = None
    for line in header.splitlines():
        words = line.split()
        if words[:2] == ["$scope", "module"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"] and len(words) >= 5:
            if scope == ["ifu_tb"] and words[4] == "clk":
                clock_code = words[3]
            elif scope == ["power_dump"] and words[4] == "clock_mirror":
                mirror_code = words[3]
    if clock_code is None or mirror_code is None:
        raise PowerError(f"{vcd} has no bench clock or no clock mirror")
    header = re.sub(rf"(\$var wire 1 ){re.escape(clock_code)}( )", lambda match: match.group(1) + mirror_code + " ",
                    header)
    # The timer's reader takes neither the bench's events nor its real numbers. An event becomes a
    # one-bit wire, and real variables go with their values, since no netlist pin reads them.
    header = re.sub(r"^(\s*\$var )event( )", r"\1wire\2", header, flags=re.M)
    body = text[header_end:]
    if re.search(r"^\s*\$var real ", header, re.M):
        header = re.sub(r"^\s*\$var real .*\n", "", header, flags=re.M)
        body = re.sub(r"^r\S+ \S+\n", "", body, flags=re.M)
    vcd.write_text(header + body)
    return len(re.findall(rf"^1{re.escape(mirror_code)}$", text[header_end:], re.M))


def vcd_scope(vcd):
    with open(vcd) as handle:
        for line in handle:
            if "$scope module dut" in line:
                return "ifu_tb/dut"
            if "$enddefinitions" in line:
                break
    raise PowerError(f"{vcd} has no scope ifu_tb.dut")


def power(work, source, period, test, window, scope):
    name = f"{test}_{period}"
    environment = dict(os.environ, FLOW_HOME=str(cell_models.FLOW_HOME), POWER_DB=source.get("odb", ""),
                       POWER_NETLIST=source.get("netlist", ""), POWER_SPEF=source.get("spef", ""),
                       POWER_TREE="1" if source["tree"] else "0",
                       POWER_PERIOD_PS=str(round(float(period) * 1000)), POWER_VCD=str(window["vcd"]),
                       POWER_SCOPE=scope or vcd_scope(window["vcd"]),
                       POWER_INSTANCES=str(work / f"{name}_instances.rpt"))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/idle_power.tcl")],
                 work / f"{name}_power.log", 3600, cwd=ROOT, env=environment)
    text = result.stdout
    if result.returncode != 0 or "POWER DONE" not in text:
        raise PowerError(f"openroad stopped on {name}, see {work / name}_power.log")
    figures = {"name": name}
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            figures[group.group(1)] = [float(value) * 1e3 for value in group.groups()[1:]]
    for key in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if key not in figures:
            raise PowerError(f"no {key} line in the power report of {name}")
    stale = re.findall(r"STA-1453\] (.*)", text)
    if stale:
        raise PowerError(f"{name}: {stale[0]}")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    registers = re.search(r"^POWER registers (\d+) ungated (\d+) gated_clocked (\d+) gated_unannotated (\d+)$",
                          text, re.M)
    if not (annotated or unannotated) or not registers:
        raise PowerError(f"no activity annotation summary in {work / name}_power.log")
    figures["annotated"] = int(annotated.group(1)) if annotated else 0
    figures["unannotated"] = int(unannotated.group(1)) if unannotated else 0
    figures["registers"], ungated, gated_clocked, figures["gated_unannotated"] = map(int, registers.groups())
    figures["clocked"] = ungated + gated_clocked
    figures["gates"] = {gate: float(density) for gate, density, origin in
                        re.findall(r"^POWER gate (\S+) (\S+) (\S+)$", text, re.M)}
    macros = int(re.search(r"^POWER macros (\d+)$", text, re.M).group(1))
    table = text[text.index(f"POWER macros {macros}"):text.index("POWER DONE")]
    leakage = [float(match.group(3)) * 1e3 for match in map(INSTANCE.match, table.splitlines())
               if match and re.match(r"^[0-9.eE+-]+$", match.group(3))]
    if len(leakage) != macros or macros == 0:
        raise PowerError(f"{name}: {len(leakage)} macro rows read for {macros} macros")
    figures["macro_leakage"] = sum(leakage)
    parasitics = re.search(r"^POWER parasitics (.*)$", text, re.M)
    figures["parasitics"] = parasitics.group(1) if parasitics else "unknown"
    figures["cells"] = figures["Total"][3] - figures["Macro"][3] - figures["Pad"][3]
    figures["units"] = unit_power(work / f"{name}_instances.rpt")
    return figures


def unit_power(report):
    """Standard-cell power by the first part of the instance name: the unit (u_lm, u_drf ...) or the
    top-level register bank; cells that synthesis and repair named go under 'unnamed'."""
    units = {}
    for line in Path(report).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or not re.match(r"^[0-9.eE+-]+$", match.group(4)):
            continue
        name = match.group(5).replace("\\", "")
        if re.match(r"^(_\d+_|place\d+|wire\d+|split\d+|rebuffer\d+|clone\d+|load_slew\d+|max_length\d+|"
                    r"input\d+|output\d+|hold\d+|clkbuf\w*|delaybuf\d+)$", name):
            unit = "unnamed"
        else:
            unit = re.split(r"[.\[]", name)[0]
        units[unit] = units.get(unit, 0.0) + float(match.group(4)) * 1e3
    if not units:
        raise PowerError(f"no instance rows in {report}")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist is simulated")
    source.add_argument("--netlist", help="final netlist of sandgrouse_ifu (with --spef)")
    parser.add_argument("--spef", help="typical-corner SPEF; without it a routed database is extracted and "
                                       "a placed one estimated from placement")
    parser.add_argument("--periods", nargs="+", default=list(PERIODS_NS))
    parser.add_argument("--scope", help="the dut's scope in the dumps, as read_vcd takes it (default: ifu_tb/dut)")
    parser.add_argument("--work", default="build/checks/power")
    arguments = parser.parse_args()

    start = time.time()
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    results = {}
    try:
        if arguments.spef and not Path(arguments.spef).is_file():
            raise PowerError(f"{arguments.spef} is missing")
        if arguments.odb:
            if not Path(arguments.odb).is_file():
                raise PowerError(f"{arguments.odb} is missing")
            path = work / (Path(arguments.odb).stem + ".v")
            netlist.write_netlist(Path(arguments.odb).resolve(), path)
            source = {"odb": str(Path(arguments.odb).resolve())}
        else:
            if not arguments.spef:
                raise PowerError("a netlist needs its typical SPEF (--spef)")
            path = Path(arguments.netlist).resolve()
            source = {"netlist": str(path)}
        if arguments.spef:
            source["spef"] = str(Path(arguments.spef).resolve())
        design = netlist.Netlist(path)
        clock_loads = [design.instances[instance][0] for instance, _ in design.loads.get("clk", [])]
        source["tree"] = any(re.match(r"^(BUF|INV|CKINV)", master) for master in clock_loads)

        binary = build_bench(design, work)
        windows = {}
        for period in arguments.periods:
            for test in TESTS:
                windows[test, period] = simulate(binary, work, test, period)
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {key: pool.submit(power, work, source, key[1], key[0], window, arguments.scope)
                    for key, window in windows.items()}
            for key, job in jobs.items():
                results[key] = job.result()
    except (PowerError, netlist.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        print(f"idle_power: FAIL ({time.time() - start:.0f} s)")
        sys.exit(1)

    first = next(iter(results.values()))
    estimate = "estimated" in first["parasitics"]
    clock = "propagated through its tree" if source["tree"] else "ideal, no tree yet (estimate)"
    print(f"idle_power: {path.name}, TT libraries, parasitics {first['parasitics']}"
          + (" (estimate)" if estimate else "") + f", clock {clock}")
    print("  activity from the bench's runs on the netlist (Verilator, cell models from Liberty), "
          "dumped over each window")
    print("  SRAM power, and the cell power that drives SRAM pins, rest on the typical-only SRAM model (estimates)")
    for period in arguments.periods:
        full, idle = results["workload", period], results["idle", period]
        for figures, window in ((full, windows["workload", period]), (idle, windows["idle", period])):
            total_pins = figures["annotated"] + figures["unannotated"]
            share = 100.0 * figures["annotated"] / total_pins if total_pins else 0.0
            open_gates = sorted(gate for gate, density in figures["gates"].items() if density > 0)
            print(f"  {figures['name']:15} {window['cycles']:6.0f} cycles, standard cells {figures['cells']:7.3f} mW "
                  f"(sequential {figures['Sequential'][3]:.3f}, combinational {figures['Combinational'][3]:.3f}, "
                  f"clock {figures['Clock'][3]:.3f}), macros {figures['Macro'][3]:.3f} mW (estimate, typical-only "
                  f"SRAM model, {figures['macro_leakage']:.3f} mW of it Liberty leakage)")
            gates = f" ({', '.join(open_gates)})" if 0 < len(open_gates) <= 6 else ""
            print(f"  {'':15} {share:.1f} % of pins annotated, {figures['clocked']} of {figures['registers']} "
                  f"register and SRAM clock pins clocked, {len(open_gates)} of {len(figures['gates'])} clock gates "
                  f"pass the clock{gates}")
            if figures is idle:
                top = sorted(idle["units"].items(), key=lambda item: -item[1])[:8]
                print(f"  {'':15} idle standard-cell power by unit (mW): "
                      + ", ".join(f"{unit} {value:.3f}" for unit, value in top))
            if share < ANNOTATED_PCT:
                failures.append(f"{figures['name']}: only {share:.1f} % of pins have activity from the dump")
            if figures["gated_unannotated"]:
                failures.append(f"{figures['name']}: {figures['gated_unannotated']} register or buffer clock pins "
                                f"behind a gate have no activity from the dump, so the timer would clock them at "
                                f"the full rate")
        ratio = 100.0 * idle["cells"] / full["cells"]
        good = ratio <= LIMIT_PCT
        print(f"idle_power: {'PASS' if good else 'FAIL'} at {period} ns, idle {idle['cells']:.3f} mW against full "
              f"load {full['cells']:.3f} mW of standard-cell power, {ratio:.1f} % against the specification's "
              f"{LIMIT_PCT:.0f} %" + (" (estimate)" if estimate or not source["tree"] else ""))
        if not good:
            failures.append(f"idle power at {period} ns is {ratio:.1f} % of full load")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"idle_power: {'FAIL' if failures else 'PASS'} ({time.time() - start:.0f} s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
