#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from one release run: the hand-off views with their
sizes, the port figures that the timing models give a neighbour, the clock figures and the supply figures.
Each table goes between its '.. begin NAME' and '.. end NAME' lines in the notes, and says which run and
commit made its figures. A figure that the run's reports do not hold stops the script."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_arcs  # noqa: E402
from check_timing_model import GROUPS, group_of, interpolate, interpolation_bound  # noqa: E402

SHARES = {  # the specification's shares of the period at the ports (Integration notes, Timing at the ports)
    "dec_": (0.40, 0.40), "dec_redirect_": (0.55, None), "dp_": (0.40, 0.40), "fab_": (0.50, 0.50),
    "reset": (0.50, None), "scan": (0.50, 0.50)}
GROUP_NAMES = {"dec_": "``dec_``", "dec_redirect_": "``dec_redirect_``", "dp_": "``dp_``", "fab_": "``fab_``",
               "reset": "``rst_n``", "scan": "scan"}
CORNERS = (("slow", "SS"), ("fast", "FF"))


class NotesError(Exception):
    pass


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def size(path):
    count = path.stat().st_size
    return f"{count / 1e6:.1f} MB" if count >= 1e6 else f"{count / 1e3:.0f} kB"


def views_table(views, runs):
    """every view of both databases, committed or not, with its size"""
    described = [
        ("sandgrouse_ifu_slow_max.lib", "timing model, SS, late (``-max``)", True),
        ("sandgrouse_ifu_slow_min.lib", "timing model, SS, early (``-min``)", True),
        ("sandgrouse_ifu_fast_max.lib", "timing model, FF, late (``-max``)", True),
        ("sandgrouse_ifu_fast_min.lib", "timing model, FF, early (``-min``)", True),
        ("sandgrouse_ifu.lef", "abstract", True),
        ("sandgrouse_ifu_func.sdc", "functional constraints", True),
        ("sandgrouse_ifu_shift.sdc", "scan shift constraints", True),
        ("sandgrouse_ifu.scandef", "scan chains (SCANDEF)", True),
        ("sandgrouse_ifu.gds", "layout", False),
        ("sandgrouse_ifu.v", "netlist", False),
        ("ifu_slow.spef", "parasitics (SS)", False),
        ("ifu_fast.spef", "parasitics (FF)", False)]
    rows = []
    for name, what, committed in described:
        cells = [f"``{name}``", what, "yes, rebuilt and compared at sign-off" if committed else "no, rebuilt by ``make``"]
        for database, run in runs:
            path = (views / database / name) if committed else (run / "handoff" / name)
            if not path.is_file():
                raise NotesError(f"{path} is missing")
            cells.append(size(path))
        rows.append(cells)
    return list_table("", [26, 26, 24, 12, 12], ["View", "What", "Committed", "880 MHz", "915 MHz"], rows)


def pin_figures(folder, corner):
    """the figures that the models give a neighbour in the wrapper, from the clk edge at the block's pin"""
    integrator = model_arcs.read(folder / "model_check" / f"integrator_{corner}.arcs")
    model = model_arcs.read(folder / "handoff" / f"model_{corner}.arcs")
    if "sdc" not in integrator.model_clock:
        raise NotesError(f"no clock arrival at the model's clk pin in {folder}")
    early, late, slew = integrator.model_clock["sdc"]
    setup_u, hold_u = integrator.uncertainty
    period = integrator.period
    mean_axis = model.clock_slews
    mean = interpolate(mean_axis, [model.clock_mean[clock][1] for clock in mean_axis], slew)
    figures = {}
    for port in integrator.ports:
        group = group_of(port.name)
        entry = figures.setdefault(group, {"latest_in": None, "earliest_in": None, "first_out": None, "last_out": None})
        if port.direction == "input" and port.timed:
            setup_rise, setup_fall, hold_rise, hold_fall = integrator.constraints[port.name][("sdc", "sdc")]
            latest = period - setup_u - (max(setup_rise, setup_fall) + early)
            earliest = max(hold_rise, hold_fall) - late + hold_u
            entry["latest_in"] = latest if entry["latest_in"] is None else min(entry["latest_in"], latest)
            entry["earliest_in"] = earliest if entry["earliest_in"] is None else max(entry["earliest_in"], earliest)
        elif port.direction == "output" and port.name in integrator.delays:
            last_rise, last_fall, first_rise, first_fall = integrator.delays[port.name][("sdc", "sdc")][:4]
            first = min(first_rise, first_fall) - early
            last = max(last_rise, last_fall) - late
            entry["first_out"] = first if entry["first_out"] is None else min(entry["first_out"], first)
            entry["last_out"] = last if entry["last_out"] is None else max(entry["last_out"], last)
    return figures, mean, slew, period, setup_u, hold_u


def port_table(runs):
    rows = []
    notes = []
    for (database, folder), clock in zip(runs, ("880 MHz", "915 MHz")):
        for corner, label in CORNERS:
            figures, mean, slew, period, setup_u, hold_u = pin_figures(folder, corner)
            notes.append(f"{clock} {label}: clk pin transition {slew:.1f} ps, mean register clock {mean:.1f} ps")
            for group, _ in GROUPS:
                if group not in figures:
                    continue
                entry = figures[group]
                share_in, share_out = SHARES[group]
                def number(value):
                    return "" if value is None else f"{value:.1f}"
                spec_in = f"{share_in * period + mean:.1f}" if share_in and entry["latest_in"] is not None else ""
                spec_out = f"{(1 - share_out) * period + mean:.1f}" if share_out and entry["last_out"] is not None else ""
                rows.append([GROUP_NAMES[group], clock, label, number(entry["latest_in"]), spec_in,
                             number(entry["earliest_in"]), number(entry["first_out"]), number(entry["last_out"]),
                             spec_out])
    header = ["Ports", "Clock", "Corner", "Latest input accepted", "Share's latest input", "Input held until",
              "Earliest output valid", "Latest output valid", "Share's latest output"]
    return list_table("", [12, 9, 7, 12, 12, 12, 12, 12, 12], header, rows), notes


def log_line(log, pattern, what):
    match = re.search(pattern, log)
    if not match:
        raise NotesError(f"the run's log has no {what}")
    return match


def clock_table(runs, log):
    rows = []
    tree = re.findall(r"clock_tree_report: PASS, mean insertion ([0-9.]+) ps", log)
    spread = re.findall(r"registers on port paths lie (-?[0-9.]+) to \+?([0-9.]+) ps from their mean", log)
    if len(tree) < 2 or len(spread) < 2:
        raise NotesError("the run's log has no clock tree report for both databases")
    for index, ((database, folder), clock) in enumerate(zip(runs, ("880 MHz", "915 MHz"))):
        report = json.loads((folder / "signoff" / "report.json").read_text())
        figures = report["figures"]
        for key in ("clock_arrival_clk_func_SS_ns", "clock_arrival_clk_func_FF_ns", "port_skew_ns"):
            if key not in figures:
                raise NotesError(f"{folder}/signoff/report.json has no {key}")
        rows.append([clock, f"{float(tree[index]):.1f}", f"{figures['clock_arrival_clk_func_SS_ns'] * 1000:.1f}",
                     f"{figures['clock_arrival_clk_func_FF_ns'] * 1000:.1f}",
                     f"{spread[index][0]} and +{spread[index][1]}", f"{figures['port_skew_ns'] * 1000:.1f}"])
    header = ["Database", "Mean insertion at SS, no derate (own report)", "Sign-off's mean arrival at SS",
              "Sign-off's mean arrival at FF", "Port registers from their mean (ps)", "Sign-off's port skew at SS"]
    return list_table("", [12, 18, 18, 18, 18, 16], header, rows)


def supply_table(runs, log):
    rows = []
    idle = re.findall(r"idle_power: PASS at ([0-9.]+) ns, idle ([0-9.]+) mW against full load ([0-9.]+) mW of "
                      r"standard-cell power, ([0-9.]+) %", log)
    if len(idle) < 2:
        raise NotesError("the run's log has no idle power for both databases")
    for index, ((database, folder), clock) in enumerate(zip(runs, ("880 MHz", "915 MHz"))):
        report = json.loads((folder / "signoff" / "report.json").read_text())
        drops = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        if "drop/VDD" not in drops or "drop/VSS" not in drops:
            raise NotesError(f"{folder}/signoff/report.json has no drop for each rail")
        vdd = re.match(r"([0-9.]+) %", drops["drop/VDD"]).group(1)
        vss = re.match(r"([0-9.]+) %", drops["drop/VSS"]).group(1)
        rows.append([clock, f"{float(vdd):.2f}%", f"{float(vss):.2f}%", f"{report['figures']['power_mw']:.2f} mW",
                     f"{float(idle[index][3]):.1f}% ({idle[index][1]} of {idle[index][2]} mW)"])
    header = ["Database", "Static drop, VDD", "Static drop, VSS", "Power on the workload (TT, estimate)",
              "Idle against full load (own report)"]
    return list_table("", [14, 16, 16, 22, 32], header, rows)


def model_check_table(runs):
    columns = []
    bounds = []
    for (database, folder), clock in zip(runs, ("880 MHz", "915 MHz")):
        for corner, label in CORNERS:
            summary = json.loads((folder / "model_check" / f"summary_{corner}.json").read_text())
            if summary["failures"]:
                raise NotesError(f"the model check of {folder} at {corner} failed")
            columns.append((f"{clock} {label}", {(item["group"], item["figure"]): item for item in summary["worst"]}))
            bounds.append(interpolation_bound(model_arcs.read(folder / "handoff" / f"model_{corner}.arcs")))
    keys = []
    for _, worst in columns:
        keys += [key for key in worst if key not in keys]
    order = {group: index for index, (group, _) in enumerate(GROUPS + [("clock", "")])}
    kinds = {"setup": 0, "hold": 1, "latest": 2, "earliest": 3, "tree": 4}
    rows = []
    for group, figure in sorted(keys, key=lambda key: (order.get(key[0], 99), kinds.get(key[1], 9))):
        row = [GROUP_NAMES.get(group, group), figure]
        for _, worst in columns:
            item = worst.get((group, figure))
            row.append("" if item is None else
                       f"{item['model_ps'] - item['signed_off_ps']:+.2f} ({item['tolerance_ps']:.2f})")
        rows.append(row)
    header = ["Ports", "Figure"] + [name for name, _ in columns]
    table = list_table("", [14, 10, 19, 19, 19, 19], header, rows)
    text = ["Worst difference, model against sign-off, in ps, with its tolerance in brackets. Reading the tables",
            f"between their points errs by at most {max(bounds):.2f} ps by their second differences.", ""]
    return text + table


def replace_block(text, name, lines, source):
    begin = f".. begin {name}, generated by scripts/notes_tables.py, do not edit"
    end = f".. end {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise NotesError(f"the notes have no '{begin}' ... '{end}' block")
    body = "\n".join([begin, "", f"{source}", ""] + lines + ["", end])
    return pattern.sub(lambda _: body, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the release run's name, as runs/ records it")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--log", required=True, help="the run's make log")
    parser.add_argument("--ifu", required=True, help="the 880 MHz database's build folder")
    parser.add_argument("--eco915", required=True, help="the 915 MHz database's build folder")
    parser.add_argument("--signoff-run", help="the run whose sign-off reports and log the clock and supply tables "
                        "read, when not --run")
    parser.add_argument("--signoff-commit", help="its commit")
    parser.add_argument("--signoff-ifu", help="that run's 880 MHz build folder, when not --ifu")
    parser.add_argument("--signoff-eco915", help="that run's 915 MHz build folder, when not --eco915")
    parser.add_argument("--views", default="views", help="the committed views")
    parser.add_argument("--notes", default="doc/integration.rst")
    args = parser.parse_args()
    runs = [("ifu", Path(args.ifu)), ("ifu_eco915", Path(args.eco915))]
    try:
        log = Path(args.log).read_text(errors="replace")
        notes = Path(args.notes).read_text()
        source = f"Figures of run {args.run} at {args.commit}."
        ports, port_notes = port_table(runs)
        notes = replace_block(notes, "views table", views_table(Path(args.views), runs), source)
        notes = replace_block(notes, "port figures", ports, source + " " + "; ".join(port_notes) + ".")
        notes = replace_block(notes, "model check", model_check_table(runs), source)
        signoff_source = source if not args.signoff_run else \
            f"Figures of run {args.signoff_run} at {args.signoff_commit or args.commit}."
        signoff_runs = [("ifu", Path(args.signoff_ifu or args.ifu)), ("ifu_eco915", Path(args.signoff_eco915 or args.eco915))]
        notes = replace_block(notes, "clock table", clock_table(signoff_runs, log), signoff_source)
        notes = replace_block(notes, "supply table", supply_table(signoff_runs, log), signoff_source)
    except (OSError, KeyError, model_arcs.ArcsError, NotesError) as error:
        print(f"notes_tables: FAIL: {error}")
        return 1
    Path(args.notes).write_text(notes)
    print(f"notes_tables: the tables of {args.notes} now hold run {args.run}'s figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
