#!/usr/bin/env python3
"""Writes damaged copies of an ifu netlist for the scan shift check: one chain cut, two chains crossed."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def reconnect(text, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {escaped}(")
    end = text.find(";", start)
    if start < 0 or end < 0:
        sys.exit(f"scan_bad_netlist: cannot find {instance}")
    body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan_bad_netlist: {instance} has no {pin} connection")
    return text[:start] + body + text[end:]


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    design = netlist.Netlist(source)
    chains = {chain: scan_shift.trace_chain(design, chain)[0] for chain in (2, 3, 5)}
    out.mkdir(parents=True, exist_ok=True)

    # chain 2 cut in the middle: the SI of its 500th flop is left on a net that nothing drives
    cut = chains[2][499]
    text = reconnect(design.text, cut, "SI", "scan_cut_open")
    text = re.sub(r"(^module sandgrouse_ifu\b.*?;\n)", r"\1 wire scan_cut_open;\n", text, count=1, flags=re.S | re.M)
    (out / "scan_cut.v").write_text(text)

    # chains 3 and 5 crossed: the SI nets of their 400th and 600th flops are exchanged
    first, second = chains[3][399], chains[5][599]
    first_net = design.instances[first][1]["SI"]
    second_net = design.instances[second][1]["SI"]
    text = reconnect(design.text, first, "SI", escape(second_net))
    text = reconnect(text, second, "SI", escape(first_net))
    (out / "scan_crossed.v").write_text(text)

    # one clock gate whose test enable is held low, so its flops get no clock in shift
    gate = sorted(name for name, (master, _) in design.instances.items() if master.startswith("ICG"))[0]
    (out / "scan_gate_closed.v").write_text(reconnect(design.text, gate, "SE", "1'b0"))
    print(f"scan_bad_netlist: chain 2 cut at {cut}, chains 3 and 5 crossed at {first} and {second}, "
          f"{gate} closed in shift")


if __name__ == "__main__":
    main()
