#!/usr/bin/env python3
"""Writes the block's timing models for one corner from the port timing that flow/model_arcs.tcl measured
in the model's conditions: sign-off's derates kept, ideal edges at the pins, no port delay or load.

Two Liberty files come out, for an integrator's timer to read with -max and -min:
  NAME_max.lib  setup and hold constraints, and the latest clock to output with its transitions
  NAME_min.lib  the same constraints, and the earliest clock to output with its transitions
Constraints are tables over the transitions at the clk pin and at the input pin, clock to output over the
transition at the clk pin and the output load, as measured at the points of the table.
Both carry the clock tree's earliest and latest arrival at the registers (min_clock_tree_path and
max_clock_tree_path) and the clk pin's min_period, the period that the database was signed off at,
since the model leaves out the block's own register to register paths."""
import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_arcs  # noqa: E402

CELL = "sandgrouse_ifu"


def kit_conditions(path):
    """nom_process, nom_temperature and nom_voltage of the corner's first cell library"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read(20000)
    values = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"{key}\s*:\s*([-0-9.eE+]+)", text)
        if not match:
            raise SystemExit(f"timing_model: {path} gives no {key}")
        values[key] = float(match.group(1))
    return values


def number(value):
    return f"{value:.4f}"


def axis(values):
    return ", ".join(number(item) for item in values)


def table(name, template, rows, indent):
    """a table of ROWS, one for each index_1 value, each over index_2"""
    lines = [f"{indent}{name}({template}) {{"]
    body = ", \\\n".join(f'{indent}  "{axis(row)}"' for row in rows)
    lines.append(f"{indent}  values( \\\n{body});")
    lines.append(f"{indent}}}")
    return lines


def pin_lines(port, arcs, kind, indent):
    lines = [f'{indent}pin("{port.name}") {{', f"{indent}  direction : {port.direction};",
             f"{indent}  capacitance : {number(port.cap)};"]
    inner = indent + "    "
    if port.direction == "input" and port.timed:
        points = arcs.constraints[port.name]
        for timing_type, offset in (("setup_rising", 0), ("hold_rising", 2)):
            lines += [f"{indent}  timing() {{", f'{inner}related_pin : "clk";', f"{inner}timing_type : {timing_type};"]
            for name, index in (("rise_constraint", offset), ("fall_constraint", offset + 1)):
                rows = [[points[(clock, data)][index] for data in arcs.data_slews] for clock in arcs.clock_slews]
                lines += table(name, "constraint_template", rows, inner)
            lines.append(f"{indent}  }}")
    if port.direction == "output" and port.name in arcs.delays:
        points = arcs.delays[port.name]
        pick = {"max": (0, 4, 1, 5), "min": (2, 6, 3, 7)}[kind]
        lines += [f"{indent}  timing() {{", f'{inner}related_pin : "clk";', f"{inner}timing_type : rising_edge;"]
        for name, index in zip(("cell_rise", "rise_transition", "cell_fall", "fall_transition"), pick):
            rows = [[points[(clock, load)][index] for load in arcs.loads] for clock in arcs.clock_slews]
            lines += table(name, "delay_template", rows, inner)
        lines.append(f"{indent}  }}")
    lines.append(f"{indent}}}")
    return lines


def write_library(arcs, corner, kind, conditions, path):
    name = f"{CELL}_{corner}_{kind}"
    edge = "latest" if kind == "max" else "earliest"
    lines = [
        f"library ({name}) {{",
        f'  comment : "Timing model of {CELL} at the {corner} corner for a period of {number(arcs.period)} ps, with '
        f"sign-off's derates and the {edge} clock to output. Written by scripts/timing_model.py from the port timing "
        f'of flow/model_arcs.tcl.";',
        "  delay_model : table_lookup;",
        "  simulation : false;",
        "  capacitive_load_unit (1,fF);",
        "  leakage_power_unit : 1pW;",
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        f"  nom_process : {conditions['nom_process']};",
        f"  nom_temperature : {conditions['nom_temperature']};",
        f"  nom_voltage : {conditions['nom_voltage']};",
        f"  voltage_map (VDD, {conditions['nom_voltage']});",
        "  voltage_map (VSS, 0.0);",
        "  lu_table_template(constraint_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{axis(arcs.clock_slews)}");',
        f'    index_2("{axis(arcs.data_slews)}");',
        "  }",
        "  lu_table_template(delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{axis(arcs.clock_slews)}");',
        f'    index_2("{axis(arcs.loads)}");',
        "  }",
        "  lu_table_template(tree_template) {",
        "    variable_1 : input_net_transition;",
        f'    index_1("{axis(arcs.clock_slews)}");',
        "  }",
    ]
    for bus in arcs.buses():
        lines += [f'  type ("{bus.name}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {bus.width};", f"    bit_from : {bus.msb};", f"    bit_to : {bus.lsb};", "  }"]
    lines += [f'  cell ("{CELL}") {{', f"    area : {arcs.area:.3f};", "    is_macro_cell : true;",
              '    pg_pin ("VDD") {', "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
              '    pg_pin ("VSS") {', "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
    lines += ['    pin("clk") {', "      direction : input;", "      clock : true;",
              f"      capacitance : {number(arcs.clock_cap)};", f"      min_period : {number(arcs.period)};"]
    half = arcs.period / 2
    for timing_type, rise, fall in (("min_clock_tree_path", 0, 2), ("max_clock_tree_path", 1, 3)):
        lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {timing_type};"]
        lines += table("cell_rise", "tree_template", [[arcs.clock_tree[clock][rise] for clock in arcs.clock_slews]],
                       "        ")
        lines += table("cell_fall", "tree_template",
                       [[arcs.clock_tree[clock][fall] - half for clock in arcs.clock_slews]], "        ")
        lines.append("      }")
    lines.append("    }")
    for group in arcs.groups():
        if group.bus is None:
            lines += pin_lines(group.ports[0], arcs, kind, "    ")
        else:
            lines += [f'    bus("{group.bus.name}") {{', f"      bus_type : {group.bus.name};",
                      f"      direction : {group.ports[0].direction};"]
            for port in group.ports:
                lines += pin_lines(port, arcs, kind, "      ")
            lines.append("    }")
    lines += ["  }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--arcs", required=True, help="port timing of flow/model_arcs.tcl in the model's conditions")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--kit-lib", required=True, help="the corner's first cell library, for its conditions")
    parser.add_argument("--out", required=True, help="folder for NAME_max.lib and NAME_min.lib")
    args = parser.parse_args()
    arcs = model_arcs.read(args.arcs)
    if arcs.conditions != "model" or arcs.area is None or "sdc" in arcs.clock_slews + arcs.data_slews + arcs.loads:
        raise SystemExit(f"timing_model: {args.arcs} holds the {arcs.conditions} conditions, not the model's")
    if len(arcs.clock_tree) != len(arcs.clock_slews):
        raise SystemExit(f"timing_model: {args.arcs} has no clock tree arrivals for every clock transition")
    conditions = kit_conditions(args.kit_lib)
    for kind in ("max", "min"):
        path = Path(args.out) / f"{CELL}_{args.corner}_{kind}.lib"
        write_library(arcs, args.corner, kind, conditions, path)
        print(f"timing_model: {path.name}, {len(arcs.constraints)} inputs and {len(arcs.delays)} outputs with arcs")


if __name__ == "__main__":
    main()
