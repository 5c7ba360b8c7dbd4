#!/usr/bin/env python3
"""Clock insertion and skew of an ifu database at the slow corner, against the plan's clock budget."""
import argparse
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
# the plan's insertion, taken from route-3 once three trees had missed its first 300 ps
INSERTION_PS = 450.0
PORT_SKEW_PS = 30.0
GATE_PS = 100.0
SINK = re.compile(r"^SINK (register|sram) ([01]) (\S+) (\d+) (\d+) (\S+) (\S+)$")
GATE = re.compile(r"^GATE (\S+) (\S+)$")


def summary(label, values):
    return (f"  {label:34} {len(values):5d} pins, insertion mean {statistics.mean(values):6.1f}, "
            f"min {min(values):6.1f}, max {max(values):6.1f} ps, skew {max(values) - min(values):5.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database with a clock tree (cts, route or final)")
    parser.add_argument("--spef", default="", help="slow-corner SPEF of that database")
    parser.add_argument("--work", default="build/checks/clock")
    arguments = parser.parse_args()

    start = time.time()
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    out = work / "sinks.txt"
    out.unlink(missing_ok=True)
    failures = []
    sinks = []
    parasitics = "unknown"

    def cannot_run(reason):
        print(f"FAIL cannot run: {reason}")
        print(f"clock_tree_report: FAIL ({time.time() - start:.0f} s)")
        sys.exit(1)

    odb = Path(arguments.odb)
    if not odb.is_file() or odb.stat().st_size == 0:
        cannot_run(f"{odb} is missing or empty")
    if arguments.spef and not Path(arguments.spef).is_file():
        cannot_run(f"{arguments.spef} is missing")
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CLOCK_DB=str(odb.resolve()), CLOCK_OUT=str(out),
                       CLOCK_SPEF=str(Path(arguments.spef).resolve()) if arguments.spef else "")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3",
                              str(ROOT / "scripts/clock_tree.tcl")], cwd=ROOT, env=environment,
                             capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"openroad: {error}")
    (work / "openroad.log").write_text(run.stdout + run.stderr)
    done = re.search(r"^CLOCK DONE (\d+) sinks", run.stdout, re.M)
    if run.returncode != 0 or not done or not out.is_file():
        cannot_run(f"openroad stopped, see {work / 'openroad.log'}: "
                   + " ".join(line for line in run.stdout.splitlines() if "Error" in line)[-500:])
    label = re.search(r"^CLOCK parasitics (.*)$", run.stdout, re.M)
    parasitics = label.group(1) if label else parasitics

    gate_arrivals = []
    for line in out.read_text().splitlines():
        gate = GATE.match(line)
        if gate:
            try:
                gate_arrivals.append(float(gate.group(1)))
            except ValueError:
                failures.append(f"no clock arrival at clock gate pin {gate.group(2)}")
            continue
        match = SINK.match(line)
        if not match:
            cannot_run(f"unparsed line in {out}: {line[:120]}")
        kind, on_port, arrival, buffers, gates, source, name = match.groups()
        try:
            arrival_ps = float(arrival)
        except ValueError:
            failures.append(f"no clock arrival at {name} ({arrival})")
            continue
        sinks.append({"kind": kind, "port": on_port == "1", "ps": arrival_ps, "buffers": int(buffers),
                      "gates": int(gates), "source": source, "name": name})
    if len(sinks) + len(failures) != int(done.group(1)) or not sinks:
        cannot_run(f"{len(sinks)} sinks read of {done.group(1)}")

    # a built tree: every sink is reached from the clock port through at least one tree buffer
    bare = [sink for sink in sinks if sink["buffers"] == 0]
    strays = [sink for sink in sinks if sink["source"] != "clk"]
    if bare:
        failures.append(f"no clock tree: {len(bare)} of {len(sinks)} clock pins have no buffer between the "
                        f"clock port and the pin, for example {bare[0]['name']}")
    if strays:
        failures.append(f"{len(strays)} clock pins are not reached from the clock port, for example "
                        f"{strays[0]['name']} (path ends at {strays[0]['source']})")

    registers = [sink["ps"] for sink in sinks if sink["kind"] == "register"]
    srams = [sink["ps"] for sink in sinks if sink["kind"] == "sram"]
    ports = [sink["ps"] for sink in sinks if sink["port"]]
    every = [sink["ps"] for sink in sinks]
    print(f"clock_tree_report: {odb.name}, slow corner (SS libraries, no OCV derate), clock propagated, "
          f"parasitics {parasitics}")
    print(summary("register and SRAM clock pins", every))
    if registers:
        print(summary("register clock pins", registers))
    if srams:
        print(summary("SRAM clock pins", srams))
    if gate_arrivals:
        print(f"  {'clock gate clock pins':34} {len(gate_arrivals):5d} pins, arrival mean "
              f"{statistics.mean(gate_arrivals):6.1f}, min {min(gate_arrivals):6.1f}, max {max(gate_arrivals):6.1f} ps "
              f"(planned at about {GATE_PS:.0f} ps)")
    depth = [sink["buffers"] for sink in sinks]
    print(f"  tree depth {min(depth)} to {max(depth)} buffers, "
          f"{sum(1 for sink in sinks if sink['gates'])} pins behind a clock gate")
    if not ports:
        failures.append("no register lies on a port path, so the port skew cannot be measured")
    else:
        print(summary("registers on port paths", ports))
        mean = statistics.mean(ports)
        port_sinks = sorted((sink for sink in sinks if sink["port"]), key=lambda sink: sink["ps"])
        print(f"  registers on port paths lie {min(ports) - mean:+.1f} to {max(ports) - mean:+.1f} ps "
              f"from their mean, earliest {port_sinks[0]['name']}, latest {port_sinks[-1]['name']}")
        # Port budgets count from the mean arrival at the registers, so the skew that a port path sees
        # is a register's distance from that mean.

    insertion = statistics.mean(every)
    insertion_ok = insertion <= INSERTION_PS
    print(f"clock_tree_report: {'PASS' if insertion_ok else 'FAIL'}, mean insertion {insertion:.1f} ps "
          f"against the plan's {INSERTION_PS:.0f} ps")
    if not insertion_ok:
        failures.append(f"mean insertion {insertion:.1f} ps exceeds the plan's {INSERTION_PS:.0f} ps")
    if ports:
        mean = statistics.mean(ports)
        skew = max(abs(value - mean) for value in ports)
        skew_ok = skew <= PORT_SKEW_PS
        print(f"clock_tree_report: {'PASS' if skew_ok else 'FAIL'}, skew at the registers on port paths "
              f"{skew:.1f} ps from their mean against the plan's {PORT_SKEW_PS:.0f} ps")
        if not skew_ok:
            failures.append(f"skew at the port registers {skew:.1f} ps from their mean exceeds the plan's "
                            f"{PORT_SKEW_PS:.0f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock_tree_report: {'FAIL' if failures else 'PASS'} ({time.time() - start:.0f} s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
