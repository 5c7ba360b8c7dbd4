"""Reading of a flat gate-level Verilog netlist, and the run-time models that its simulations share."""
import re
import subprocess
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
TOP = "sandgrouse_ifu"
MACROS = ("fakeram_256x64", "fakeram7_64x256")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(text):
    """Splits a module body into statements, keeping escaped names (which may hold ';') whole."""
    current = []
    for piece in re.finditer(r"\\\S+|;|[^\\;]+", text):
        if piece.group(0) == ";":
            yield "".join(current)
            current = []
        else:
            current.append(piece.group(0))


class Netlist:
    def __init__(self, path, top=TOP):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise NetlistError(f"{path} is missing or empty")
        self.path = path
        self.text = path.read_text()
        match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", self.text, re.S | re.M)
        if not match:
            raise NetlistError(f"{path} has no module {top}")
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        for statement in statements(match.group(1)):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                width = re.match(r"\s*(?:input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                for name in width.group(4).split(","):
                    self.ports[name.strip()] = (words[0], width.group(2), width.group(3))
                continue
            if words[0] == "wire" or words[0].startswith("("):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                if net.strip():
                    pins[pin] = net_name(net)
            self.instances[net_name(instance.group(2))] = (instance.group(1), pins)
        if not self.instances:
            raise NetlistError(f"{path} holds no instances")
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def net_of_output(self, port):
        """The net that drives an output port, through the netlist's assign statements."""
        return self.aliases.get(port, port)


def write_netlist(odb, out):
    """Writes the Verilog netlist of an OpenROAD database."""
    script = Path(out).with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {out}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not Path(out).is_file():
        raise NetlistError(f"openroad could not write the netlist of {odb}: {run.stdout[-2000:]}{run.stderr[-2000:]}")


def macro_models(out):
    """Run-time copies of the SRAM models. The kit's bank model ORs each write into the old word and
    clears its output when ce_in is low, so our copy writes the plain word and holds its output, as
    the way model does."""
    bank = (cell_models.FLOW_HOME / "platforms/asap7/verilog/fakeram_256x64.v").read_text()
    bank, writes = re.subn(r"<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;", "<= wd_in;", bank)
    bank, holds = re.subn(r"rd_out *<= *'x *;", "rd_out <= rd_out;", bank)
    if writes != 1 or holds != 1:
        raise NetlistError("cannot patch the kit's fakeram_256x64 model")
    bank = re.sub(r"\bspecify\b.*?\bendspecify\b", "", bank, flags=re.S)
    bank = re.sub(r"\$display\([^;]*\);", ";", bank)
    path = Path(out) / "fakeram_256x64.v"
    path.write_text(bank)
    return [path, ROOT / "sim/models/fakeram7_64x256.v"]
