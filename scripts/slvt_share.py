#!/usr/bin/env python3
"""Share of SLVT cells among the functional standard cells of an ifu database or netlist."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

LIMIT_PCT = 25.0
PLAN_PCT = 10.0
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# physical cells that serve no function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="OpenROAD database")
    source.add_argument("--netlist", help="flat Verilog netlist of sandgrouse_ifu")
    parser.add_argument("--work", default="build/checks/slvt")
    parser.add_argument("--no-plan", action="store_true",
                        help="hold only the specification's limit (for the 915 MHz database)")
    arguments = parser.parse_args()

    try:
        if arguments.odb:
            work = netlist.ROOT / arguments.work
            work.mkdir(parents=True, exist_ok=True)
            path = work / (Path(arguments.odb).stem + ".v")
            netlist.write_netlist(Path(arguments.odb).resolve(), path)
        else:
            path = Path(arguments.netlist)
            if not path.is_file() or path.stat().st_size == 0:
                raise netlist.NetlistError(f"{path} is missing or empty")
        counts, _ = cell_models.used_masters(path.read_text(), netlist.TOP)
    except (netlist.NetlistError, OSError) as error:
        print(f"slvt_share: FAIL, cannot run: {error}")
        sys.exit(1)

    by_vt = {}
    unknown = []
    physical = 0
    for master, count in counts.items():
        if master in netlist.MACROS:
            continue
        if PHYSICAL.match(master):
            physical += count
            continue
        match = re.match(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if not match:
            unknown.append(master)
            continue
        vt = VT_OF_SUFFIX[match.group(1)]
        by_vt[vt] = by_vt.get(vt, 0) + count

    total = sum(by_vt.values())
    if unknown or total == 0:
        reason = f"masters of unknown Vt: {', '.join(sorted(unknown)[:5])}" if unknown else "no functional cells"
        print(f"slvt_share: FAIL, cannot run: {reason}")
        sys.exit(1)

    slvt = by_vt.get("SLVT", 0)
    share = 100.0 * slvt / total
    print(f"slvt_share: {path.name}, {total} functional cells ({physical} tap, fill and decap cells left out)")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if vt in by_vt:
            print(f"  {vt:5} {by_vt[vt]:7d} cells  {100.0 * by_vt[vt] / total:6.2f} %")
    failed = share > LIMIT_PCT
    print(f"slvt_share: {'FAIL' if failed else 'PASS'}, {share:.2f} % SLVT ({slvt} of {total}) "
          f"against the specification's {LIMIT_PCT:.0f} %")
    if not arguments.no_plan:
        over_plan = share > PLAN_PCT
        failed = failed or over_plan
        print(f"slvt_share: {'FAIL' if over_plan else 'PASS'}, {share:.2f} % SLVT against the plan's "
              f"{PLAN_PCT:.0f} % at 880 MHz")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
