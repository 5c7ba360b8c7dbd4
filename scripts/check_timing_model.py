#!/usr/bin/env python3
"""Timing model check: the block's timing models, instantiated in a wrapper and driven and loaded as the
functional constraints say (the integrator's timing), against the signed-off database's own timing of the
same port paths with the view's extraction (sign-off's timing), at one corner. Both tables come from
flow/model_arcs.tcl run by flow/model_check.tcl.

Compared for every port: the setup and hold constraint of each input for a rising and a falling input, the
latest and earliest clock to output of each output for each transition, and the clock tree's earliest and
latest arrival at the registers. A port timed in one and not in the other fails, as does a model whose clk
min_period is not the period of the constraints that the database was signed off with. The worst
difference is reported by port group, and the check fails past the tolerance (--tolerance, in ps).

With --wrapper, writes instead the wrapper netlist for the ports of a model table."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_arcs  # noqa: E402

GROUPS = [("dec_redirect_", "dec_redirect_"), ("dec_", "dec_"), ("dp_", "dp_"), ("fab_", "fab_"),
          ("reset", "rst_n"), ("scan", "scan_")]


class CheckError(Exception):
    pass


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return "other"


def write_wrapper(arcs, path):
    groups = arcs.groups()
    declarations, connections = [], []
    names = []
    for group in groups:
        name = group.bus.name if group.bus else group.ports[0].name
        width = f"[{group.bus.msb}:{group.bus.lsb}] " if group.bus else ""
        direction = group.ports[0].direction
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
        names.append(name)
    clock = "clk"
    lines = ["// Wrapper of the block's timing model for the model check, written by scripts/check_timing_model.py",
             f"module sandgrouse_ifu_wrapper ({', '.join([clock] + names)});", f"  input {clock};"]
    lines += declarations
    lines += ["  sandgrouse_ifu u_ifu (", f"    .{clock}({clock}),", ",\n".join(connections), "  );", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def numbers(text):
    return [float(item) for item in text.replace('"', " ").replace(",", " ").replace("\\", " ").split()]


def interpolate(axis, values, at):
    """linear in the table, and beyond its ends along the last segment, as a timer reads it"""
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if at <= axis[i + 1]), len(axis) - 2)))
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - x0) / (x1 - x0)


def interpolate2(xs, ys, value_at, x, y):
    """bilinear in a table over XS and YS, and beyond its edges along the last cells"""
    def cell(axis, at):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if at <= axis[i + 1]), len(axis) - 2)))
        return index, (at - axis[index]) / (axis[index + 1] - axis[index])
    i, u = cell(xs, x)
    j, v = cell(ys, y)
    return ((1 - u) * (1 - v) * value_at(xs[i], ys[j]) + u * (1 - v) * value_at(xs[i + 1], ys[j])
            + (1 - u) * v * value_at(xs[i], ys[j + 1]) + u * v * value_at(xs[i + 1], ys[j + 1]))


def slopes(xs, ys, value_at, x, y, step=0.5):
    """the change of a table's value for 1 ps along each axis at x, y"""
    along_x = (interpolate2(xs, ys, value_at, x + step, y) - interpolate2(xs, ys, value_at, x - step, y)) / (2 * step)
    along_y = (interpolate2(xs, ys, value_at, x, y + step) - interpolate2(xs, ys, value_at, x, y - step)) / (2 * step)
    return along_x, along_y


def interpolation_bound(model):
    """the largest error of reading the model's tables linearly between their points, estimated from each
    table line's second differences (h squared over 8 times the curvature), over the transition axes and the
    load axis's cell that holds the constraints' 4 fF"""
    lines = []
    for table in model.constraints.values():
        for index in range(4):
            for clock in model.clock_slews:
                lines.append((model.data_slews, [table[(clock, data)][index] for data in model.data_slews]))
            for data in model.data_slews:
                lines.append((model.clock_slews, [table[(clock, data)][index] for clock in model.clock_slews]))
    for table in model.delays.values():
        for index in range(4):
            for load in model.loads:
                lines.append((model.clock_slews, [table[(clock, load)][index] for clock in model.clock_slews]))
            for clock in model.clock_slews:
                near = [load for load in model.loads if load <= 11.52]
                lines.append((near, [table[(clock, load)][index] for load in near]))
    worst = 0.0
    for axis, values in lines:
        for i in range(1, len(axis) - 1):
            left = (values[i] - values[i - 1]) / (axis[i] - axis[i - 1])
            right = (values[i + 1] - values[i]) / (axis[i + 1] - axis[i])
            curvature = abs(right - left) / ((axis[i + 1] - axis[i - 1]) / 2)
            wide = max(axis[i] - axis[i - 1], axis[i + 1] - axis[i])
            worst = max(worst, wide * wide / 8 * curvature)
    return worst


def transition_term(model, signed_off, integrator, port, figure, index, load_slope=None):
    """How far the figure moves because the pins receive other transitions from the constraints' drivers
    in the wrapper (into the model's lumped pin capacitance) than in sign-off (into the nets' resistance and
    capacitance): each table's slope at the wrapper's transitions times the difference, in ps."""
    ours, theirs = signed_off.pin_slews, integrator.pin_slews
    if "clk" not in ours or "clk" not in theirs:
        raise CheckError("no transitions at the clk pin in the tables")
    late = figure.split()[0] in ("setup", "latest")
    # the capture clock is early for setup and late for hold; a launch clock is late for the latest output
    clock_index = {"setup": 2, "hold": 0, "latest": 0, "earliest": 2}[figure.split()[0]]
    clock_w, clock_s = theirs["clk"][clock_index], ours["clk"][clock_index]
    if port is None or figure.split()[0] in ("latest", "earliest"):
        return abs(load_slope(clock_w)) * abs(clock_w - clock_s)
    data_index = (0 if late else 2) + (0 if figure.endswith("rise") else 1)
    if port not in ours or port not in theirs:
        raise CheckError(f"no transitions at {port} in the tables")
    data_w, data_s = theirs[port][data_index], ours[port][data_index]
    table = model.constraints[port]
    along_clock, along_data = slopes(model.clock_slews, model.data_slews, lambda c, d: table[(c, d)][index], clock_w, data_w)
    return abs(along_clock) * abs(clock_w - clock_s) + abs(along_data) * abs(data_w - data_s)


def library_attributes(path):
    """the clk pin's min_period and its clock tree arcs (rise) as tables over the transition at clk"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from error
    periods = re.findall(r"min_period\s*:\s*([-0-9.]+)\s*;", text)
    if len(periods) != 1:
        raise CheckError(f"{path}: {len(periods)} min_period attributes, not one on clk")
    template = re.search(r"lu_table_template\(tree_template\) {[^}]*index_1\(([^)]*)\)", text)
    if not template:
        raise CheckError(f"{path}: no tree_template")
    axis = numbers(template.group(1))
    tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(rf"timing_type : {kind};\s*cell_rise\(tree_template\) {{\s*values\(([^)]*)\)", text)
        if not match:
            raise CheckError(f"{path}: no {kind} arc on clk")
        values = numbers(match.group(1))
        if len(values) != len(axis):
            raise CheckError(f"{path}: the {kind} table does not fit its template")
        tree[kind] = (axis, values)
    return float(periods[0]), tree


def net_time_constants(path, names):
    """the sum of the resistances times the total capacitance of each named net in a SPEF, in ps: the
    largest delay that the net's own resistance and capacitance can give (its Elmore delay is no larger)"""
    wanted = set(names)
    index, constants = {}, {}
    section, net, cap, res = None, None, 0.0, 0.0
    time_unit = cap_unit = res_unit = None
    units = {"S": 1e12, "NS": 1e3, "PS": 1.0, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "F": 1.0, "OHM": 1.0, "KOHM": 1e3}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from error
    with handle:
        for line in handle:
            if line.startswith("*T_UNIT"):
                time_unit = float(line.split()[1]) * units[line.split()[2].upper()]
            elif line.startswith("*C_UNIT"):
                cap_unit = float(line.split()[1]) * units[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                res_unit = float(line.split()[1]) * units[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = index.get(fields[1], fields[1]).replace("\\", "")
                net, cap, res, section = (name if name in wanted else None), float(fields[2]), 0.0, "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = "net"
            elif line.startswith("*END"):
                if net is not None:
                    constants[net] = res * res_unit * cap * cap_unit * 1e12
                net, section = None, None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    index[fields[0]] = fields[1]
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    res += float(fields[3])
    if None in (time_unit, cap_unit, res_unit):
        raise CheckError(f"{path}: no *T_UNIT, *C_UNIT or *R_UNIT")
    missing = wanted - set(constants)
    if missing:
        raise CheckError(f"{path}: no parasitics for {len(missing)} port nets, such as {sorted(missing)[0]}")
    return constants


def compare(signed_off, integrator, model, model_max, model_min, period, tolerance, constants):
    """rows of (group, figure, port, sign-off ps, integrator ps, tolerance ps) and the list of failures. A
    figure's tolerance is TOLERANCE, the largest error of reading the model's tables between their points
    (interpolation_bound), the time constant of the clk net and, for an input, of its net, and the effect
    of the transitions that the pins receive (transition_term)."""
    tolerance = tolerance + interpolation_bound(model)
    failures = []
    rows = []
    for path in (model_max, model_min):
        model_period, _ = library_attributes(path)
        if abs(model_period - period) > 0.001:
            failures.append(f"{Path(path).name} has min_period {model_period:g} ps, and the database was signed off "
                            f"at {period:g} ps")
    if signed_off.conditions != "signed_off" or integrator.conditions != "integrator":
        raise CheckError("the tables are not the signed_off and integrator conditions")
    if abs(signed_off.period - period) > 0.001 or abs(integrator.period - period) > 0.001:
        raise CheckError(f"the tables were timed at {signed_off.period:g} and {integrator.period:g} ps, not {period:g}")
    theirs = {port.name: port for port in integrator.ports}
    for port in signed_off.ports:
        other = theirs.pop(port.name, None)
        if other is None or other.direction != port.direction:
            failures.append(f"{port.name}: not a {port.direction} of the model")
            continue
        group = group_of(port.name)
        if port.direction == "input":
            if port.timed != other.timed:
                failures.append(f"{port.name}: constrained in {'the model' if other.timed else 'sign-off'} only")
                continue
            if not port.timed:
                continue
            for index, figure in enumerate(("setup rise", "setup fall", "hold rise", "hold fall")):
                rows.append((group, figure.split()[0], port.name, figure, signed_off.constraints[port.name][("sdc", "sdc")][index],
                             integrator.constraints[port.name][("sdc", "sdc")][index],
                             tolerance + constants["clk"] + constants[port.name]
                             + transition_term(model, signed_off, integrator, port.name, figure, index)))
        else:
            ours = signed_off.delays.get(port.name)
            theirs_delays = integrator.delays.get(port.name)
            if (ours is None) != (theirs_delays is None):
                failures.append(f"{port.name}: clock to output in {'the model' if theirs_delays else 'sign-off'} only")
                continue
            if ours is None:
                continue
            for index, figure in enumerate(("latest rise", "latest fall", "earliest rise", "earliest fall")):
                table = model.delays[port.name]
                load_slope = lambda clock, index=index, table=table: max(  # noqa: E731
                    abs(slopes(model.clock_slews, model.loads, lambda c, l: table[(c, l)][index], clock, load)[0])
                    for load in model.loads)
                rows.append((group, figure.split()[0], port.name, figure, ours[("sdc", "sdc")][index],
                             theirs_delays[("sdc", "sdc")][index], tolerance + constants["clk"]
                             + transition_term(model, signed_off, integrator, None, figure, index, load_slope)))
    for name in theirs:
        failures.append(f"{name}: a port of the model only")
    if "sdc" not in integrator.model_clock or "sdc" not in signed_off.clock_tree:
        raise CheckError("no clock arrival at the model's clk pin, or no clock tree in sign-off's timing")
    _, tree = library_attributes(model_max)
    early, late, slew = integrator.model_clock["sdc"]
    ours = signed_off.clock_tree["sdc"]
    for figure, position, arrival, kind in (("earliest rise", 0, early, "min_clock_tree_path"),
                                            ("latest rise", 1, late, "max_clock_tree_path")):
        tree_slope = lambda clock, kind=kind: (interpolate(*tree[kind], clock + 0.5)  # noqa: E731
                                               - interpolate(*tree[kind], clock - 0.5))
        rows.append(("clock", "tree", "clk", figure, ours[position], arrival + interpolate(*tree[kind], slew),
                     tolerance + constants["clk"] + transition_term(model, signed_off, integrator, None,
                                                                    figure.replace("rise", "rise"), 0, tree_slope)))
    for group, kind, name, figure, ours, model, allowed in rows:
        if abs(model - ours) > allowed:
            failures.append(f"{name} {figure}: the model gives {model:.2f} ps, sign-off {ours:.2f} ps "
                            f"({model - ours:+.2f} ps, tolerance {allowed:.2f} ps)")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signed-off", help="port timing of the database (flow/model_check.tcl, signed_off)")
    parser.add_argument("--integrator", help="port timing of the wrapped model (flow/model_check.tcl, integrator)")
    parser.add_argument("--model-max", help="the corner's model for late timing")
    parser.add_argument("--model-min", help="the corner's model for early timing")
    parser.add_argument("--period", type=float, help="the period in ps that the database was signed off at")
    parser.add_argument("--tolerance", type=float, help="an allowance in ps on top of the tolerance that the check "
                        "derives (0 for none)")
    parser.add_argument("--spef", help="the view's parasitics at the corner, for the nets' time constants")
    parser.add_argument("--model-arcs", help="the model's port timing (flow/model_arcs.tcl), for the tables' slopes")
    parser.add_argument("--label", default="", help="database and corner, for the report")
    parser.add_argument("--summary", help="JSON file for the worst differences")
    parser.add_argument("--wrapper", help="write the wrapper netlist for the ports of --arcs")
    parser.add_argument("--arcs", help="a model table, for --wrapper")
    args = parser.parse_args()
    try:
        if args.wrapper:
            write_wrapper(model_arcs.read(args.arcs), args.wrapper)
            print(f"check_timing_model: wrapper written to {args.wrapper}")
            return 0
        for key in ("signed_off", "integrator", "model_max", "model_min", "period", "tolerance", "spef", "model_arcs"):
            if getattr(args, key) is None:
                raise CheckError(f"--{key.replace('_', '-')} is needed")
        signed_off = model_arcs.read(args.signed_off)
        ports = ["clk"] + [port.name for port in signed_off.ports if port.direction == "input" and port.timed]
        constants = net_time_constants(args.spef, ports)
        model = model_arcs.read(args.model_arcs)
        bound = interpolation_bound(model)
        rows, failures = compare(signed_off, model_arcs.read(args.integrator), model, args.model_max, args.model_min,
                                 args.period, args.tolerance, constants)
    except (model_arcs.ArcsError, CheckError) as error:
        print(f"check_timing_model: FAIL {args.label}: cannot run: {error}")
        return 1
    if not rows:
        print(f"check_timing_model: FAIL {args.label}: nothing was compared")
        return 1
    worst = {}
    for group, kind, name, figure, ours, model, allowed in rows:
        key = (group, kind)
        if key not in worst or abs(model - ours) > abs(worst[key][2] - worst[key][1]):
            worst[key] = (f"{name} {figure}", ours, model, allowed)
    print(f"check_timing_model: {args.label}: {len(rows)} figures compared; tolerance: reading the tables between their "
          f"points {bound:.2f} ps, the time constant of the clk net {constants['clk']:.2f} ps and of each input's net, "
          f"the transitions at the pins, and an allowance of {args.tolerance:g} ps")
    print(f"  {'group':<14} {'figure':<9} {'worst difference':>17}  {'tolerance':>9}  where (model against sign-off)")
    for (group, kind), (where, ours, model, allowed) in sorted(worst.items()):
        print(f"  {group:<14} {kind:<9} {model - ours:>+14.2f} ps  {allowed:>6.2f} ps  {where}: {model:.2f} against "
              f"{ours:.2f} ps")
    if args.summary:
        Path(args.summary).write_text(json.dumps({
            "label": args.label, "allowance_ps": args.tolerance, "interpolation_bound_ps": bound, "figures": len(rows),
            "failures": failures,
            "clk_time_constant_ps": constants["clk"],
            "worst": [{"group": group, "figure": kind, "where": where, "signed_off_ps": ours, "model_ps": model,
                       "tolerance_ps": allowed} for (group, kind), (where, ours, model, allowed) in sorted(worst.items())]},
            indent=1) + "\n")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"check_timing_model: FAIL {args.label}: {len(failures)} differences or mismatches")
        return 1
    print(f"check_timing_model: PASS {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
