#!/usr/bin/env python3
"""Writes copies of an ifu netlist with SLVT cells put in for the SLVT share check."""
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)([A-Za-z]\w*)_ASAP7_75t_(L|R)(\s)", re.M)


def swap(text, every):
    # every n-th LVT or RVT instance becomes the SLVT cell of the same name
    position = 0

    def replace(match):
        nonlocal position
        position += 1
        if match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")) or position % every:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    return INSTANCE.sub(replace, text)


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    out.mkdir(parents=True, exist_ok=True)
    (out / "slvt_third.v").write_text(swap(text, 3))
    (out / "slvt_eighth.v").write_text(swap(text, 8))
    # one buffer of a Vt that the kit does not have
    unknown, count = re.subn(r"^(\s*BUFx2_ASAP7_75t_)(L|R)(\s)", r"\1XL\3", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("slvt_bad_netlist: no BUFx2 instance found")
    (out / "slvt_unknown.v").write_text(unknown)


if __name__ == "__main__":
    main()
