"""Holds a placed ifu database and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python scripts/check_floorplan.py --floorplan FLOORPLAN.odb --placed PLACED.odb \
        --settings flow/settings.mk --pins flow/pins/ifu.pins
It prints one line for each failed target and exits non-zero when any target fails or an input
can't be read.
"""

import argparse
import os
import re
import sys

import odb

TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = "M9"
UTILIZATION_PCT = 54.0
UTILIZATION_PLAY_PCT = 1.0
ASPECT = 1.2
BANKS, WAYS, COLUMNS = 16, 2, 4
SCAN_CHAINS = 8
EDGE_OF_PREFIX = {"fab_": "north", "dec_": "east", "dp_": "east", "scan_": "west", "clk": "west", "rst_n": "west"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish(code):
    sys.stdout.flush()
    os._exit(code)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("CORE_UTILIZATION", "CORE_ASPECT", "CHANNEL_WIDTH", "MACRO_HALO", "SCAN_CHAINS", "ROUTING_LAYERS"):
        if key not in settings:
            raise ValueError(f"{path} sets no {key}")
    return settings


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if line:
                edge, layer, name = line
                pins.append((edge, layer, name))
    if not pins:
        raise ValueError(f"{path} lists no pins")
    return pins


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return chip.getBlock()


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def unescape(name):
    return name.replace("\\", "")


def area(block, instances):
    return sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight()) for inst in instances)


def check_settings(settings):
    if abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION_PCT) > 1e-6:
        fail(f"settings: CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the target is {UTILIZATION_PCT:g}")
    if abs(float(settings["CORE_ASPECT"]) - ASPECT) > 1e-6:
        fail(f"settings: CORE_ASPECT is {settings['CORE_ASPECT']}, the target is {ASPECT:g}")
    if int(settings["SCAN_CHAINS"]) != SCAN_CHAINS:
        fail(f"settings: SCAN_CHAINS is {settings['SCAN_CHAINS']}, the target is {SCAN_CHAINS}")
    top = settings["ROUTING_LAYERS"].split("-")[-1]
    if layer_number(top) > TOP_SIGNAL_LAYER:
        fail(f"settings: ROUTING_LAYERS reaches {top}, above M{TOP_SIGNAL_LAYER}")


def check_utilization(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    used = 100.0 * (area(block, cells) + area(block, macros)) / (width * height)
    print(f"floorplan: core {width:.2f} x {height:.2f} um, {used:.1f}% utilization of cells and macros")
    if abs(used - UTILIZATION_PCT) > UTILIZATION_PLAY_PCT:
        fail(f"utilization at the floorplan is {used:.1f}%, the target is {UTILIZATION_PCT:g}%")
    if abs(width / height - ASPECT) > 0.01:
        fail(f"core aspect is {width / height:.3f}, the target is {ASPECT:g}")


def check_macros(block, settings):
    core = block.getCoreArea()
    channel = float(settings["CHANNEL_WIDTH"])
    halo = float(settings["MACRO_HALO"])
    banks, ways = {}, {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name, master = unescape(inst.getName()), inst.getMaster().getName()
        bank = re.search(r"bank\[(\d+)\]", name)
        way = re.search(r"way\[(\d+)\]", name)
        if master == "fakeram_256x64" and bank:
            banks[int(bank.group(1))] = inst
        elif master == "fakeram7_64x256" and way:
            ways[int(way.group(1))] = inst
        else:
            fail(f"macro {name} ({master}) is neither a bank nor a cache way")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed in place")
        box = inst.getBBox()
        if not (box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()):
            fail(f"macro {name} is not inside the core")
    if sorted(banks) != list(range(BANKS)) or sorted(ways) != list(range(WAYS)):
        fail(f"found banks {sorted(banks)} and ways {sorted(ways)}, expected 0 to {BANKS - 1} and 0 to {WAYS - 1}")
        return

    # pins are on the west edge of the unmirrored macro, so MY and R180 face east
    def pin_side(inst):
        return "east" if inst.getOrient() in ("MY", "R180") else "west"

    def x_of(inst, side):
        box = inst.getBBox()
        return um(block, box.xMax() if side == "east" else box.xMin())

    faces = ["east", "west", "east", "west"]
    for index, inst in banks.items():
        column, row = index // 4, index % 4
        if pin_side(inst) != faces[column]:
            fail(f"bank {index} (column {column}) has its pins on the {pin_side(inst)}, they must face {faces[column]} into its channel")
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"bank {index} is {inst.getOrient()}, upright R0 or MY expected")
        if row > 0:
            # stacked with a small gap: abutted banks break M4 spacing at the upper bank's lowest pin
            gap = um(block, inst.getBBox().yMin() - banks[index - 1].getBBox().yMax())
            if not 0.2 <= gap <= 1.0:
                fail(f"bank {index} is not in row {row} of its column, {gap:.3f} um above bank {index - 1} (0.2 to 1 um expected)")
        if inst.getBBox().xMin() != banks[column * 4].getBBox().xMin():
            fail(f"bank {index} is out of line with column {column}")
    if banks[0].getBBox().xMin() != core.xMin() or banks[0].getBBox().yMin() != core.yMin():
        fail("bank 0 is not flush with the south and west core edges")
    for column in range(COLUMNS):
        if banks[column * 4].getBBox().yMin() != core.yMin():
            fail(f"bank column {column} is not flush with the south core edge")
    for west, east in ((0, 1), (2, 3)):
        gap = x_of(banks[east * 4], "west") - x_of(banks[west * 4], "east")
        if abs(gap - channel) > 0.5:
            fail(f"the channel between columns {west} and {east} is {gap:.2f} um, the target is {channel:g}")
    if banks[4].getBBox().xMax() != banks[8].getBBox().xMin():
        fail("columns 1 and 2 do not stand back to back")

    for index, inst in ways.items():
        if pin_side(inst) != "east":
            fail(f"way {index} has its pins on the {pin_side(inst)}, they must face east")
        if abs(x_of(inst, "west") - x_of(banks[12], "east")) > 1.0:
            fail(f"way {index} is not just east of bank column 3")
    if not (0 <= um(block, core.yMax() - ways[0].getBBox().yMax()) <= 0.1
            and 0 <= um(block, ways[0].getBBox().yMin() - ways[1].getBBox().yMax()) <= 0.1):
        fail("the ways are not stacked against the north core edge, way 0 on top")

    # keep-outs: no cell in a macro's halo
    margin = int(halo * block.getDbUnitsPerMicron()) - 1
    zones = []
    for inst in list(banks.values()) + list(ways.values()):
        box = inst.getBBox()
        zones.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1 for x0, y0, x1, y1 in zones):
            intruders += 1
    if intruders:
        fail(f"{intruders} cells lie within the {halo:g} um macro halo")


def check_pins(block, pins):
    die = block.getDieArea()
    listed = {name for _, _, name in pins}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            if layers != {TOP_SUPPLY_LAYER}:
                fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, the target is {TOP_SUPPLY_LAYER}")
            continue
        name = bterm.getName()
        if name not in listed:
            fail(f"port {name} is not in the pin order")
    places = {}
    for edge, layer, name in pins:
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"pin order names {name}, which the design lacks")
            continue
        boxes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin shape")
            continue
        box = boxes[0]
        side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        wanted = next((value for prefix, value in EDGE_OF_PREFIX.items() if name.startswith(prefix)), None)
        if side != edge or (wanted and side != wanted):
            fail(f"port {name} is on the {side} edge, the target is {wanted or edge}")
        if box.getTechLayer().getName() != layer:
            fail(f"port {name} is on {box.getTechLayer().getName()}, the pin order gives {layer}")
        if layer_number(box.getTechLayer().getName()) > TOP_SIGNAL_LAYER:
            fail(f"port {name} is above M{TOP_SIGNAL_LAYER}")
        places.setdefault(edge, []).append((name, box.xMin() + box.xMax() if edge in ("north", "south") else -(box.yMin() + box.yMax())))
    for edge, order in places.items():
        for (first, a), (second, b) in zip(order, order[1:]):
            if b <= a:
                fail(f"{edge} pins {first} and {second} are out of the pin order")
                break


def check_wires(block):
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
                high.add(net.getName())
                break
    if high:
        fail(f"{len(high)} signal nets are routed above M{TOP_SIGNAL_LAYER}, for example {sorted(high)[0]}")


def is_pass_through(inst):
    return bool(PASS_THROUGH.match(inst.getMaster().getName()))


def loads_through_buffers(net, seen):
    """The pins and ports that net reaches, looking through buffers and inverters."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    found += [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_pass_through(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += loads_through_buffers(out.getNet(), seen)
        else:
            found.append(("pin", iterm))
    return found


def source_through_buffers(net):
    """The port that drives net through buffers only, or None."""
    # Repair strings scan_en through a buffer chain over 64 deep; the bound only stops a loop.
    for _ in range(10000):
        if net is None:
            return None
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return None
        ins = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = ins[0].getNet() if ins else None
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops have no scan, for example {unescape(plain[0].getName())}")
    if not flops:
        fail("the design has no scan flops")
        return
    for inst in flops:
        if source_through_buffers(inst.findITerm("SE").getNet()) != "scan_en":
            fail(f"SE of {unescape(inst.getName())} is not driven by scan_en")
            break
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG") and source_through_buffers(inst.findITerm("SE").getNet()) != "scan_en":
            fail(f"test enable of clock gate {unescape(inst.getName())} is not scan_en")
            break

    chained, lengths, heights = set(), [], []
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or block.findBTerm(f"scan_out[{chain}]") is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        net, length, ys, end = bterm.getNet(), 0, [], None
        while True:
            reached = loads_through_buffers(net, set())
            links = [iterm for kind, iterm in reached if kind == "pin" and iterm.getMTerm().getName() == "SI"]
            outputs = [port.getName() for kind, port in reached if kind == "port" and port.getName().startswith("scan_out")]
            if outputs and not links:
                end = outputs[0]
                break
            if len(links) != 1:
                fail(f"chain {chain} forks or breaks after {length} flops ({len(links)} scan inputs follow)")
                break
            inst = links[0].getInst()
            if inst.getId() in chained:
                fail(f"chain {chain} loops back at {unescape(inst.getName())}")
                break
            chained.add(inst.getId())
            length += 1
            ys.append(um(block, inst.getLocation()[1]))
            net = inst.findITerm("QN").getNet()
        if end is not None and end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        lengths.append(length)
        heights.append(sum(ys) / len(ys) if ys else 0.0)
    print(f"scan: {len(lengths)} chains of {', '.join(map(str, lengths))} flops")
    if len(chained) != len(flops):
        fail(f"{len(flops) - len(chained)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains are unbalanced, {min(lengths)} to {max(lengths)} flops")
    if heights != sorted(heights, reverse=True):
        fail("chains are not banded north to south in port order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="placed database with its scan chains")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        pins = read_pins(args.pins)
        floorplan = read_block(args.floorplan)
        placed = read_block(args.placed)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        finish(2)

    check_settings(settings)
    check_utilization(floorplan)
    check_macros(placed, settings)
    check_pins(placed, pins)
    check_wires(placed)
    check_scan(placed)
    print(f"check_floorplan: {len(failures)} failed")
    finish(1 if failures else 0)


main()
