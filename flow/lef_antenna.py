# Antenna areas of an abstract's signal pins, from the cells that each pin's net reaches
# Run as:
#   openroad -python -exit flow/lef_antenna.py DATABASE ABSTRACT [--macro-lef LEF ...]

import argparse
import os
import re
import sys
from pathlib import Path

import odb

CELL_LEF = "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEFS = "sg13g2_sram/lef"
NOTE = "# Antenna areas written by flow/lef_antenna.py"


class AntennaError(Exception):
    pass


# Pin antenna values of LEF macros
def read_pin_antennas(paths):
    pins = {}
    for path in paths:
        words = re.sub(r"#[^\n]*", " ", path.read_text()).split()
        macro = None
        pin = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                macro = words[index + 1]
                index += 2
                continue
            if word == "PIN" and macro is not None and pin is None:
                pin = words[index + 1]
                pins[(macro, pin)] = {"gate": [], "diff": [], "lef": path.name}
                index += 2
                continue
            if word == "END" and index + 1 < len(words) and words[index + 1] in (pin, macro):
                if words[index + 1] == pin:
                    pin = None
                else:
                    macro = None
                index += 2
                continue
            if pin is not None and word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                try:
                    value = float(words[index + 1])
                except (IndexError, ValueError):
                    raise AntennaError(f"{path}: {word} of {macro}/{pin} not understood")
                pins[(macro, pin)]["gate" if word == "ANTENNAGATEAREA" else "diff"].append(value)
            index += 1
    return pins


def kit_lefs(db):
    # The cell LEF, and the LEF of each kit SRAM that the design holds
    root = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    paths = [root / CELL_LEF]
    for library in db.getLibs():
        for master in library.getMasters():
            path = root / SRAM_LEFS / f"{master.getName()}.lef"
            if master.isBlock() and path.is_file():
                paths.append(path)
    for path in paths:
        if not path.is_file():
            raise AntennaError(f"{path} is missing")
    return paths


# Areas of each block pin
def routing_level(layer):
    return layer.getRoutingLevel() if layer is not None else 0


def highest_wire_level(net):
    # Top routing level of the net's own wires, 0 if it has none
    wire = net.getWire()
    if wire is None:
        return 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return highest
        if opcode == odb.dbWireDecoder.TECH_VIA:
            highest = max(highest, routing_level(decoder.getTechVia().getTopLayer()))
        elif opcode == odb.dbWireDecoder.VIA:
            highest = max(highest, routing_level(decoder.getVia().getTopLayer()))
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
            highest = max(highest, routing_level(decoder.getLayer()))


def pin_areas(block, antennas):
    areas = {}
    missing = set()
    climbing = {"INPUT": [], "OUTPUT": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        direction = bterm.getIoType()
        if direction not in ("INPUT", "OUTPUT"):
            raise AntennaError(f"pin {bterm.getName()} is {direction}, which has no rule here")
        net = bterm.getNet()
        if net is None:
            raise AntennaError(f"pin {bterm.getName()} has no net")
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            key = (mterm.getMaster().getName(), mterm.getName())
            if key not in antennas:
                missing.add(f"{key[0]}/{key[1]}")
                continue
            # A partition's abstract must state its own inputs, or their gates would drop out here
            if mterm.getMaster().isBlock() and mterm.getIoType() == "INPUT" and not antennas[key]["gate"]:
                raise AntennaError(f"{key[0]}/{key[1]} has no ANTENNAGATEAREA in {antennas[key]['lef']}")
            # The largest entry of a pin, as OpenROAD's antenna checker takes it
            if mterm.getIoType() == "INPUT":
                gate += max(antennas[key]["gate"], default=0.0)
            elif mterm.getIoType() == "OUTPUT":
                diff += max(antennas[key]["diff"], default=0.0)
        areas[bterm.getName()] = (direction, gate, diff)
        pin_level = max((routing_level(box.getTechLayer()) for bpin in bterm.getBPins() for box in bpin.getBoxes()),
                        default=0)
        if highest_wire_level(net) > pin_level:
            climbing[direction].append(bterm.getName())
    if missing:
        names = sorted(missing)
        raise AntennaError(f"{len(names)} pins on block pin nets are in no LEF read: {', '.join(names[:8])}")
    return areas, climbing


# Abstract with the areas before each pin's first PORT
def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def annotate(lef_path, areas, note):
    lines = lef_path.read_text().splitlines()
    output = []
    pin = None
    written = set()
    for line in lines:
        words = line.split()
        if line.startswith(NOTE):
            continue
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        elif pin is not None and words and words[0].startswith("ANTENNA"):
            continue
        elif pin in areas and pin not in written and words == ["PORT"]:
            direction, gate, diff = areas[pin]
            indent = line[:len(line) - len(line.lstrip())]
            if direction == "INPUT":
                output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                output.append(f"{indent}  ANTENNAGATEAREA {number(gate)} ;")
            else:
                output.append(f"{indent}ANTENNADIFFAREA {number(diff)} ;")
            written.add(pin)
        output.append(line)
    if set(areas) - written:
        raise AntennaError(f"{lef_path}: no PORT found for pins {', '.join(sorted(set(areas) - written)[:8])}")
    head = 0
    while head < len(output) and output[head].startswith("#"):
        head += 1
    output.insert(head, note)
    temporary = lef_path.with_suffix(".antenna")
    temporary.write_text("\n".join(output) + "\n")
    os.replace(temporary, lef_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--macro-lef", type=Path, nargs="*", default=[])
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(arguments.database))
    lefs = kit_lefs(db) + arguments.macro_lef
    antennas = read_pin_antennas(lefs)
    block = db.getChip().getBlock()
    areas, climbing = pin_areas(block, antennas)

    # A pin with no gate or no driver behind it would be read as a pin without a rule
    empty = [name for name, (direction, gate, diff) in areas.items()
             if (gate if direction == "INPUT" else diff) <= 0.0]
    if empty:
        raise AntennaError(f"{len(empty)} pins reach no gate or driver: {', '.join(sorted(empty)[:8])}")

    note = (f"{NOTE} from {arguments.database.name} and "
            + ", ".join(path.name for path in lefs))
    annotate(arguments.abstract, areas, note)

    inputs = [gate for direction, gate, diff in areas.values() if direction == "INPUT"]
    outputs = [diff for direction, gate, diff in areas.values() if direction == "OUTPUT"]
    print(f"lef_antenna: {block.getName()}: {len(inputs)} inputs, gate area {min(inputs):.4f} to "
          f"{max(inputs):.4f} um2; {len(outputs)} outputs, diffusion area {min(outputs):.4f} to {max(outputs):.4f} um2")
    for direction, names in climbing.items():
        if names:
            print(f"lef_antenna: {len(names)} {direction.lower()} nets run above their pin's layer inside "
                  f"{block.getName()}: {', '.join(sorted(names)[:8])}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AntennaError as error:
        print(f"lef_antenna: {error}")
        sys.exit(1)
