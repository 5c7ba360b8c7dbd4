#!/usr/bin/env python3
"""Four-state reset check in Icarus: no control output of sandgrouse_ifu is unknown after reset."""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def kit_models(out):
    # The kit's bank model ORs each write into the old word: take a run-time copy with a plain write.
    bank = (FLOW_HOME / "platforms/asap7/verilog/fakeram_256x64.v").read_text()
    bank, count = re.subn(r"<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;", "<= wd_in;", bank)
    if count != 1:
        sys.exit("reset_xcheck: cannot patch the kit's fakeram_256x64 model")
    # Icarus cannot parse its timing placeholders, which carry no delay anyway.
    bank = re.sub(r"\bspecify\b.*?\bendspecify\b", "", bank, flags=re.S)
    (out / "fakeram_256x64.v").write_text(bank)
    return [out / "fakeram_256x64.v", ROOT / "tests/xcheck/icg_model.v", ROOT / "sim/models/fakeram7_64x256.v"]


def main():
    rtl_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    out = ROOT / "build/xcheck" / rtl_dir.name
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl_dir / name for name in design["files"]]
    command = ["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "reset_xcheck_tb",
               str(ROOT / "tests/xcheck/reset_xcheck_tb.v"), *map(str, files), *map(str, kit_models(out))]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        sys.exit("reset_xcheck: iverilog failed\n" + build.stderr[-4000:])
    run = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp")], capture_output=True, text=True, timeout=600)
    (out / "xcheck.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines[:20]:
        print(line)
    if run.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        sys.exit("reset_xcheck: FAIL")
    print("reset_xcheck: PASS")


if __name__ == "__main__":
    main()
