#!/usr/bin/env python3
# Hand-off views of cmc_corr and cmc_top checked against each other
# Usage: check_views.py HANDOFF_DIR [--top-build BUILD] [--levels cmc_corr cmc_top]

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import klayout.db as db

CORNERS = ["slow", "typ", "fast"]
SUPPLY_LAYER = {"cmc_corr": "TopMetal1", "cmc_top": "TopMetal2"}
BOUNDARY = (189, 4)
PIN_PURPOSE = 2
LABEL_PURPOSE = 25
project = Path(__file__).resolve().parent.parent

results = []


class ViewError(Exception):
    pass


def record(level, check, misses, detail=""):
    status = "FAIL" if misses else "PASS"
    results.append(status)
    line = f"{status}  {level} {check}"
    if detail:
        line += f": {detail}"
    print(line)
    for miss in misses[:12]:
        print(f"      {miss}")
    if len(misses) > 12:
        print(f"      ... {len(misses) - 12} more")


def sample(names, count=5):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path} is unreadable: {error}")


# Netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.ports = {}          # bit -> input, output or inout
        self.widths = {}         # name -> (msb, lsb) or None
        self.nets = set()        # every declared bit
        self.pin_loads = {}      # bit -> instance pins on it
        self.instances = set()
        found = False
        stream = list(tokens(read_text(path)))
        position = 0

        def statement():
            nonlocal position
            start = position
            while position < len(stream) and stream[position] != ("mark", ";"):
                position += 1
            if position == len(stream):
                raise ViewError(f"{path}: statement without ';' from token {start}")
            position += 1
            return stream[start:position - 1]

        while position < len(stream):
            if stream[position] == ("name", "module"):
                words = statement()
                if len(words) > 1 and words[1][1] == module:
                    found = True
                    self.parse_module(stream, position)
                    break
                while position < len(stream) and stream[position] != ("name", "endmodule"):
                    position += 1
            position += 1
        if not found:
            raise ViewError(f"{path} has no module {module}")

    def bits(self, name, declared=None):
        width = self.widths.get(name) if declared is None else declared
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_module(self, stream, position):
        statement = []
        while position < len(stream):
            token = stream[position]
            position += 1
            if token == ("name", "endmodule"):
                return
            if token != ("mark", ";"):
                statement.append(token)
                continue
            self.parse_statement(statement)
            statement = []
        raise ViewError(f"{self.path}: module has no endmodule")

    def parse_range(self, words, index):
        if index < len(words) and words[index] == ("mark", "["):
            try:
                msb, colon, lsb, close = words[index + 1:index + 5]
                if colon != ("mark", ":") or close != ("mark", "]"):
                    raise ValueError
                return (int(msb[1]), int(lsb[1])), index + 5
            except ValueError:
                raise ViewError(f"{self.path}: range not understood in {words[:8]}")
        return None, index

    def parse_statement(self, words):
        if not words:
            return
        head = words[0]
        if head[0] != "name":
            raise ViewError(f"{self.path}: statement not understood: {words[:8]}")
        keyword = head[1]
        if keyword in ("input", "output", "inout", "wire"):
            index = 1
            if keyword != "wire" and index < len(words) and words[index] == ("name", "wire"):
                index += 1
            width, index = self.parse_range(words, index)
            names = [word[1] for word in words[index:] if word != ("mark", ",")]
            for name in names:
                self.widths[name] = width
                for bit in self.bits(name, width):
                    self.nets.add(bit)
                    if keyword != "wire":
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            if ("mark", "=") not in words:
                raise ViewError(f"{self.path}: assign not understood: {words[:8]}")
            for bit in self.expression_bits(words[1:], True):
                self.pin_loads[bit] = self.pin_loads.get(bit, 0) + 1
            return
        # Instance: CELL NAME ( .PIN(EXPR), ... )
        if len(words) < 4 or words[1][0] != "name" or words[2] != ("mark", "("):
            raise ViewError(f"{self.path}: statement not understood: {words[:8]}")
        self.instances.add(words[1][1])
        inner = words[3:-1]
        if words[-1] != ("mark", ")"):
            raise ViewError(f"{self.path}: instance {words[1][1]} not closed")
        index = 0
        while index < len(inner):
            if inner[index] == ("mark", ","):
                index += 1
                continue
            if inner[index] != ("mark", ".") or inner[index + 2] != ("mark", "("):
                raise ViewError(f"{self.path}: instance {words[1][1]} has a connection by position")
            depth = 1
            end = index + 3
            while depth:
                if end >= len(inner):
                    raise ViewError(f"{self.path}: instance {words[1][1]} has an open connection")
                if inner[end] == ("mark", "("):
                    depth += 1
                elif inner[end] == ("mark", ")"):
                    depth -= 1
                end += 1
            for bit in self.expression_bits(inner[index + 3:end - 1], False):
                self.pin_loads[bit] = self.pin_loads.get(bit, 0) + 1
            index = end

    def expression_bits(self, words, assign):
        found = []
        index = 0
        while index < len(words):
            kind, value = words[index]
            if kind == "name":
                if index + 1 < len(words) and words[index + 1] == ("mark", "["):
                    close = words.index(("mark", "]"), index)
                    inside = words[index + 2:close]
                    if len(inside) == 1:
                        found.append(f"{value}[{inside[0][1]}]")
                    elif len(inside) == 3 and inside[1] == ("mark", ":"):
                        found += self.bits(value, (int(inside[0][1]), int(inside[2][1])))
                    else:
                        raise ViewError(f"{self.path}: index not understood after {value}")
                    index = close + 1
                    continue
                if value not in self.widths:
                    raise ViewError(f"{self.path}: {value} is not declared")
                found += self.bits(value)
            elif kind == "mark" and value not in ("{", "}", ",") and not (assign and value == "="):
                raise ViewError(f"{self.path}: '{value}' not understood in a connection")
            index += 1
        unknown = [bit for bit in found if bit not in self.nets]
        if unknown:
            raise ViewError(f"{self.path}: undeclared bits {sample(unknown)}")
        return found


# LEF
class Lef:
    def __init__(self, path, macro):
        self.path = path
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}           # name -> {"direction", "use", "shapes": [(layer, (x0, y0, x1, y1))]}
        words = re.sub(r"#[^\n]*", " ", read_text(path)).split()
        index = 0
        found = False
        while index < len(words):
            if words[index] == "MACRO" and index + 1 < len(words):
                name = words[index + 1]
                index = self.parse_macro(words, index + 2, name, name == macro)
                found = found or name == macro
            else:
                index += 1
        if not found:
            raise ViewError(f"{path} has no MACRO {macro}")
        if self.size is None:
            raise ViewError(f"{path}: MACRO {macro} has no SIZE")

    def parse_macro(self, words, index, name, keep):
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == name:
                return index + 2
            if not keep:
                index += 1
                continue
            if word == "SIZE":
                if words[index + 2] != "BY" or words[index + 4] != ";":
                    raise ViewError(f"{self.path}: SIZE not understood")
                self.size = (float(words[index + 1]), float(words[index + 3]))
                index += 5
            elif word == "ORIGIN":
                self.origin = (float(words[index + 1]), float(words[index + 2]))
                index += 4
            elif word == "PIN":
                index = self.parse_pin(words, index + 1)
            elif word == "OBS":
                while words[index] != "END":
                    index += 1
                index += 1
            else:
                index += 1
        raise ViewError(f"{self.path}: MACRO {name} has no END")

    def parse_pin(self, words, index):
        name = words[index]
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "gate_area": [], "diff_area": []}
        self.pins[name] = pin
        index += 1
        layer = None
        while index < len(words):
            word = words[index]
            if word == "END" and index + 1 < len(words) and words[index + 1] == name:
                return index + 2
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 3
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 3
            elif word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                try:
                    value = float(words[index + 1])
                except (IndexError, ValueError):
                    raise ViewError(f"{self.path}: {word} of pin {name} not understood")
                pin["gate_area" if word == "ANTENNAGATEAREA" else "diff_area"].append(value)
                index = self.statement_end(words, index, name)
            elif word.startswith("ANTENNA"):
                index = self.statement_end(words, index, name)
            elif word == "LAYER":
                layer = words[index + 1]
                index += 3
            elif word == "RECT":
                try:
                    corners = [float(value) for value in words[index + 1:index + 5]]
                except ValueError:
                    raise ViewError(f"{self.path}: RECT of pin {name} not understood")
                if words[index + 5] != ";" or layer is None:
                    raise ViewError(f"{self.path}: RECT of pin {name} not understood")
                pin["shapes"].append((layer, tuple(corners)))
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise ViewError(f"{self.path}: pin {name} has a {word}, which this check does not read")
            else:
                index += 1
        raise ViewError(f"{self.path}: pin {name} has no END")

    def statement_end(self, words, index, name):
        while index < len(words) and words[index] != ";":
            index += 1
        if index == len(words):
            raise ViewError(f"{self.path}: statement of pin {name} without ';'")
        return index + 1


# GDS with the kit's layer map
def layer_numbers():
    map_file = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    numbers = {}
    for line in read_text(map_file).splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] != "NAME" and "PIN" in fields[1].split(",") and fields[3] == str(PIN_PURPOSE):
            numbers[fields[0]] = int(fields[2])
    if "TopMetal2" not in numbers or "Metal1" not in numbers:
        raise ViewError(f"{map_file} gives no pin layers")
    return numbers


class Gds:
    def __init__(self, path, cell_name, numbers):
        if not path.is_file():
            raise ViewError(f"{path} is missing")
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise ViewError(f"{path} is unreadable: {error}")
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != cell_name:
            raise ViewError(f"{path} has top cells {[cell.name for cell in tops]}, not {cell_name} alone")
        top = tops[0]
        scale = layout.dbu
        self.boundaries = []
        self.labels = {}         # name -> [(layer, x, y)]
        self.pin_boxes = {}      # layer -> set of rectangles in um
        self.odd_shapes = []
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layer_name = next((name for name, number in numbers.items() if number == info.layer), None)
            shapes = top.shapes(layer_index)
            if (info.layer, info.datatype) == BOUNDARY:
                for shape in shapes.each():
                    box = shape.bbox()
                    self.boundaries.append((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
                    if not shape.is_box():
                        self.odd_shapes.append(f"boundary {shape}")
            elif layer_name and info.datatype == LABEL_PURPOSE:
                for shape in shapes.each():
                    if shape.is_text():
                        self.labels.setdefault(shape.text_string, []).append(
                            (layer_name, shape.text_pos.x * scale, shape.text_pos.y * scale))
            elif layer_name and info.datatype == PIN_PURPOSE:
                for shape in shapes.each():
                    box = shape.bbox()
                    if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                        self.odd_shapes.append(f"{layer_name} pin shape {shape}")
                    self.pin_boxes.setdefault(layer_name, set()).add(
                        rounded((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)))


def rounded(rectangle):
    return tuple(round(value, 3) for value in rectangle)


def inside(x, y, rectangle):
    x0, y0, x1, y1 = rectangle
    return x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3


# SPEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    def __init__(self, path):
        self.design = None
        self.ports = set()
        self.nets = set()
        if not path.is_file():
            raise ViewError(f"{path} is missing")
        name_map = {}
        section = None
        try:
            with open(path) as file:
                for number, line in enumerate(file, 1):
                    if line.startswith("*DESIGN "):
                        self.design = line.split(None, 1)[1].strip().strip('"')
                    elif line.startswith("*NAME_MAP"):
                        section = "map"
                    elif line.startswith("*PORTS"):
                        section = "ports"
                    elif line.startswith("*D_NET "):
                        section = "nets"
                        fields = line.split()
                        if len(fields) != 3:
                            raise ViewError(f"{path}:{number}: D_NET line not understood")
                        name = fields[1]
                        if name.startswith("*"):
                            if name not in name_map:
                                raise ViewError(f"{path}:{number}: {name} is not in the name map")
                            name = name_map[name]
                        self.nets.add(unescape(name))
                    elif section == "map" and line.startswith("*"):
                        fields = line.split()
                        if len(fields) != 2:
                            raise ViewError(f"{path}:{number}: name map line not understood")
                        name_map[fields[0]] = fields[1]
                    elif section == "ports" and line.strip() and not line.startswith("*"):
                        fields = line.split()
                        name = name_map.get(fields[0], fields[0])
                        self.ports.add(unescape(name))
        except UnicodeDecodeError as error:
            raise ViewError(f"{path} is unreadable: {error}")
        if self.design is None or not self.nets:
            raise ViewError(f"{path} has no *DESIGN or no *D_NET")


# Liberty, read in one OpenSTA session
STA_SCRIPT = r"""
proc bits {port} {
  if {![$port is_bus]} { return [list [$port name]] }
  set found {}
  set members [$port member_iterator]
  while {[$members has_next]} { lappend found [[$members next] name] }
  $members finish
  return $found
}
foreach {path cell_name} $views {
  puts "BEGIN $path"
  set before [lmap lib [get_libs -quiet *] {get_name $lib}]
  if {[catch {read_liberty $path} message]} {
    puts "ERROR $message"
    puts "END $path"
    continue
  }
  set added {}
  foreach lib [get_libs -quiet *] {
    if {[get_name $lib] ni $before} { lappend added [get_name $lib] }
  }
  puts "LIBRARY $added"
  if {[llength $added] == 1} {
    set cell [[sta::find_liberty [lindex $added 0]] find_liberty_cell $cell_name]
    puts "CELLS [llength [get_lib_cells [lindex $added 0]/*]]"
    if {$cell ne "NULL"} {
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        foreach bit [bits $port] { puts "PORT $bit [get_property $port direction]" }
      }
      $ports finish
      foreach arc_set [$cell timing_arc_sets] {
        set ends {}
        foreach end [list [$arc_set from] [$arc_set to]] {
          lappend ends [expr {$end eq "NULL" ? "-" : [join [bits $end] ,]}]
        }
        puts "ARC [lindex $ends 0] [lindex $ends 1] [string map {{ } _} [$arc_set role]]"
      }
    }
  }
  puts "END $path"
}
"""


def read_liberty_views(views):
    """{path: (cell name)} -> {path: {"library", "cells", "ports", "arcs", "problems"}}"""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "liberty.tcl"
        listing = " ".join(f"{{{path}}} {cell}" for path, cell in views.items())
        script.write_text(f"set views [list {listing}]\n{STA_SCRIPT}")
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ViewError(f"OpenSTA did not run: {error}")
    found = {}
    current = None
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith("BEGIN "):
            current = {"library": None, "cells": 0, "ports": {}, "arcs": [], "problems": [], "ended": False}
            found[line[6:]] = current
        elif current is None:
            continue
        elif line.startswith("END "):
            current["ended"] = True
        elif line.startswith("LIBRARY "):
            current["library"] = line.split()[1:]
        elif line.startswith("CELLS "):
            current["cells"] = int(line.split()[1])
        elif line.startswith("PORT "):
            name, direction = line.split()[1:3]
            current["ports"][name] = direction
        elif line.startswith("ARC "):
            source, target, role = line.split()[1:4]
            current["arcs"].append((source.split(","), target.split(","), role))
        elif re.match(r"(Warning|Error|ERROR)", line):
            current["problems"].append(line)
    if run.returncode != 0:
        for entry in found.values():
            entry["problems"].append(f"sta exited with {run.returncode}")
    return found


# SDC
def sdc_names(text, command):
    names = []
    for match in re.finditer(command + r" \{([^}]*)\}", text):
        names += match.group(1).split()
    for match in re.finditer(command + r" ([^\s{\]]+)\]", text):
        names.append(match.group(1))
    return names


def case_analysis_ports(text):
    held = set()
    for match in re.finditer(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", text, re.M):
        held.update(match.group(1).split())
    return held


def mode_table(level):
    config = project / f"signoff/{level}.toml"
    try:
        modes = tomllib.loads(read_text(config)).get("mode", [])
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"{config} is unreadable: {error}")
    if not modes:
        raise ViewError(f"{config} has no [[mode]]")
    return {mode["name"]: (mode["sdc"], mode.get("vars", {})) for mode in modes}


def direction_of(word):
    return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(word, word)


def check_level(folder, level, numbers, liberty):
    views = folder / level
    names = {"gds": f"{level}.gds", "netlist": f"{level}.v", "lef": f"{level}.lef"}
    names.update({f"spef_{corner}": f"{level}_{corner}.spef" for corner in CORNERS})
    names.update({f"lib_{corner}": f"{level}_{corner}.lib" for corner in CORNERS})
    try:
        modes = mode_table(level)
    except ViewError as error:
        record(level, "files", [str(error)])
        return
    names.update({f"sdc_{mode}": f"{level}_{mode}.sdc" for mode in modes})
    missing = [name for name in names.values() if not (views / name).is_file() or (views / name).stat().st_size == 0]
    record(level, "files", [f"{views / name} is missing or empty" for name in missing], f"{len(names)} views")

    def load(kind, build):
        try:
            return build()
        except ViewError as error:
            record(level, kind, [str(error)])
        except (OSError, ValueError, IndexError, KeyError) as error:
            record(level, kind, [f"parse problem: {type(error).__name__} {error}"])
        return None

    netlist = load("netlist", lambda: Netlist(views / names["netlist"], level))
    lef = load("lef", lambda: Lef(views / names["lef"], level))
    gds = load("gds", lambda: Gds(views / names["gds"], level, numbers))

    # Outline
    if lef and gds:
        misses = []
        if lef.origin != (0.0, 0.0):
            misses.append(f"LEF ORIGIN {lef.origin}, not 0 0")
        outline = rounded((0.0, 0.0) + lef.size)
        if len(gds.boundaries) != 1:
            misses.append(f"GDS has {len(gds.boundaries)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}, one expected")
        elif rounded(gds.boundaries[0]) != outline:
            misses.append(f"GDS boundary {rounded(gds.boundaries[0])}, LEF {outline}")
        record(level, "outline", misses, f"{lef.size[0]} x {lef.size[1]} um")

    # Pin names, layers and positions
    # Every label must sit on a LEF shape of its own pin and layer, and the pin shapes (purpose 2)
    # of each layer must be exactly the LEF's.
    if lef and gds:
        misses = []
        lef_names = set(lef.pins)
        gds_names = set(gds.labels)
        if lef_names - gds_names:
            misses.append(f"LEF pins without a GDS label: {sample(lef_names - gds_names)}")
        if gds_names - lef_names:
            misses.append(f"GDS labels without a LEF pin: {sample(gds_names - lef_names)}")
        misplaced = []
        for name in sorted(lef_names & gds_names):
            for layer, x, y in gds.labels[name]:
                if not any(shape_layer == layer and inside(x, y, box) for shape_layer, box in lef.pins[name]["shapes"]):
                    misplaced.append(f"{name} at ({x:.3f}, {y:.3f}) on {layer}")
        if misplaced:
            misses.append(f"GDS labels outside their LEF pin: {sample(misplaced)}")
        lef_boxes = {}
        for pin in lef.pins.values():
            for layer, box in pin["shapes"]:
                lef_boxes.setdefault(layer, set()).add(rounded(box))
        for layer in sorted(set(lef_boxes) | set(gds.pin_boxes)):
            only_lef = lef_boxes.get(layer, set()) - gds.pin_boxes.get(layer, set())
            only_gds = gds.pin_boxes.get(layer, set()) - lef_boxes.get(layer, set())
            if only_lef:
                misses.append(f"{layer}: {len(only_lef)} LEF pin shapes not in the GDS, e.g. {sorted(only_lef)[0]}")
            if only_gds:
                misses.append(f"{layer}: {len(only_gds)} GDS pin shapes not in the LEF, e.g. {sorted(only_gds)[0]}")
        misses += gds.odd_shapes[:5]
        shapes = sum(len(boxes) for boxes in lef_boxes.values())
        record(level, "pins", misses, f"{len(lef_names)} LEF pins, {shapes} shapes")

    # LEF pins against the netlist's ports, and the supply pins on the level's top metal
    if lef and netlist:
        misses = []
        signal = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        if set(netlist.ports) - set(signal):
            misses.append(f"ports without a LEF pin: {sample(set(netlist.ports) - set(signal))}")
        if set(signal) - set(netlist.ports):
            misses.append(f"LEF pins that are no port: {sample(set(signal) - set(netlist.ports))}")
        turned = [name for name in set(signal) & set(netlist.ports)
                  if direction_of(signal[name]["direction"]) != netlist.ports[name]]
        if turned:
            misses.append(f"direction differs: {sample(turned)}")
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef.pins.get(name)
            if pin is None or pin["use"] != use:
                misses.append(f"no {use} pin {name}")
            elif not any(layer == SUPPLY_LAYER[level] for layer, box in pin["shapes"]):
                misses.append(f"{name} has no {SUPPLY_LAYER[level]} shape")
        supply = {name: sum(1 for layer, box in pin["shapes"] if layer == SUPPLY_LAYER[level])
                  for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
        record(level, "ports", misses, f"{len(netlist.ports)} ports; {SUPPLY_LAYER[level]} supply shapes {supply}")

    # Antenna areas of the signal pins
    # The top's antenna check sees only what the abstract states, and takes an input without a
    # gate area as a pin without a rule.
    if lef:
        misses = []
        signal = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        inputs = [name for name, pin in signal.items() if pin["direction"] == "INPUT"]
        outputs = [name for name, pin in signal.items() if pin["direction"] == "OUTPUT"]
        no_gate = [name for name in inputs if not any(value > 0 for value in signal[name]["gate_area"])]
        no_diff = [name for name in outputs if not any(value > 0 for value in signal[name]["diff_area"])]
        others = [name for name, pin in signal.items() if pin["direction"] not in ("INPUT", "OUTPUT")]
        if no_gate:
            misses.append(f"{len(no_gate)} inputs without ANTENNAGATEAREA: {sample(no_gate)}")
        if no_diff:
            misses.append(f"{len(no_diff)} outputs without ANTENNADIFFAREA: {sample(no_diff)}")
        if others:
            misses.append(f"pins neither input nor output: {sample(others)}")
        gates = [max(signal[name]["gate_area"]) for name in inputs if name not in no_gate]
        detail = f"{len(inputs)} inputs, {len(outputs)} outputs"
        if gates:
            detail += f", gate area {min(gates):g} to {max(gates):g} um2"
        record(level, "antenna areas", misses, detail)

    # SDC per mode
    held_everywhere = None
    for mode, (sources, variables) in modes.items():
        path = views / names[f"sdc_{mode}"]
        try:
            text = read_text(path)
        except ViewError as error:
            record(level, f"sdc {mode}", [str(error)])
            held_everywhere = set()
            continue
        misses = []
        first = text.splitlines()[0] if text else ""
        aged = variables.get("AGED")
        if not all(source in first for source in sources) or (aged is not None and f"(AGED {aged})" not in first) \
                or f"mode {mode} " not in first:
            misses.append(f"first line does not name mode {mode}, {sources} and AGED {aged}: {first!r}")
        if not re.search(rf"^current_design {level}$", text, re.M):
            misses.append(f"no current_design {level}")
        if not re.search(r"^create_clock ", text, re.M):
            misses.append("no create_clock")
        if not re.search(r"^set_units ", text, re.M):
            misses.append("no set_units")
        if netlist:
            ports = set(sdc_names(text, "get_ports"))
            if ports - set(netlist.ports):
                misses.append(f"ports not in the netlist: {sample(ports - set(netlist.ports))}")
            pins = set(sdc_names(text, "get_pins"))
            strays = {pin for pin in pins if pin.rpartition("/")[0] not in netlist.instances}
            if strays:
                misses.append(f"pins of no instance: {sample(strays)}")
        held = case_analysis_ports(text)
        held_everywhere = held if held_everywhere is None else held_everywhere & held
        record(level, f"sdc {mode}", misses, f"{len(text.splitlines())} lines, case analysis on {sample(held) or 'none'}")
    held_everywhere = held_everywhere or set()

    # Liberty per corner
    # Every port must be a pin in the same direction and every output must end an arc. An input
    # must start or end one, unless every mode's SDC holds it by set_case_analysis.
    supply_names = {name for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")} if lef else {"VDD", "VSS"}
    for corner in CORNERS:
        path = str((views / names[f"lib_{corner}"]).resolve())
        entry = liberty.get(path)
        misses = []
        if entry is None or not entry["ended"]:
            record(level, f"liberty {corner}", [f"OpenSTA gave no result for {path}"])
            continue
        misses += entry["problems"]
        if not entry["library"] or len(entry["library"]) != 1:
            misses.append(f"libraries read: {entry['library']}")
        elif entry["cells"] != 1 or not entry["ports"]:
            misses.append(f"{entry['cells']} cells, one named {level} expected")
        if netlist and entry["ports"]:
            ports = entry["ports"]
            ends = set()
            targets = set()
            for source, target, role in entry["arcs"]:
                ends.update(source + target)
                targets.update(target)
            # write_timing_model keeps the supply pins as plain inputs; they may stay if they time nothing
            supplies = {name for name in supply_names if name in ports and name not in ends}
            if set(netlist.ports) - set(ports):
                misses.append(f"ports without a Liberty pin: {sample(set(netlist.ports) - set(ports))}")
            if set(ports) - set(netlist.ports) - supplies:
                misses.append(f"Liberty pins that are no port: {sample(set(ports) - set(netlist.ports) - supplies)}")
            turned = [name for name in set(ports) & set(netlist.ports) if ports[name] != netlist.ports[name]]
            if turned:
                misses.append(f"direction differs: {sample(turned)}")
            bare_outputs = [name for name, direction in netlist.ports.items() if direction != "input" and name not in targets]
            if bare_outputs:
                misses.append(f"outputs without an arc: {sample(bare_outputs)}")
            bare_inputs = [name for name, direction in netlist.ports.items()
                           if direction == "input" and name not in ends and name not in held_everywhere]
            if bare_inputs:
                misses.append(f"inputs without an arc or a case analysis in every mode: {sample(bare_inputs)}")
            held = sorted(name for name in held_everywhere if name in ports and name not in ends)
            detail = f"{len(ports)} pins, {len(entry['arcs'])} arc sets" + (f", held only: {', '.join(held)}" if held else "")
            if supplies:
                detail += f", supply pins {', '.join(sorted(supplies))} without arcs"
        else:
            detail = ""
        record(level, f"liberty {corner}", misses, detail)

    # SPEF per corner
    # A net of the netlist that reaches an instance pin must have parasitics, and the SPEF may
    # name no other net.
    for corner in CORNERS:
        spef = load(f"spef {corner}", lambda: Spef(views / names[f"spef_{corner}"]))
        if not spef or not netlist:
            continue
        misses = []
        if spef.design != level:
            misses.append(f"*DESIGN {spef.design}")
        if spef.ports != set(netlist.ports):
            misses.append(f"ports differ: SPEF only {sample(spef.ports - set(netlist.ports))}, "
                          f"netlist only {sample(set(netlist.ports) - spef.ports)}")
        strays = spef.nets - netlist.nets
        if strays:
            misses.append(f"{len(strays)} SPEF nets not in the netlist: {sample(strays)}")
        connected = {bit for bit, count in netlist.pin_loads.items() if count > 0}
        absent = connected - spef.nets
        if absent:
            misses.append(f"{len(absent)} netlist nets without parasitics: {sample(absent)}")
        unconnected = len(netlist.nets - connected)
        record(level, f"spef {corner}", misses,
               f"{len(spef.nets)} nets of {len(connected)} connected ({unconnected} declared nets reach no instance)")


def check_built_with(folder, build):
    # The partition's views the top was built on, as its digests list them
    wanted = {"cmc_corr.lef": "cmc_corr.lef", "cmc_corr_slow.lib": "cmc_corr_slow.lib",
              "cmc_corr_fast.lib": "cmc_corr_fast.lib", "6_final.gds": "cmc_corr.gds"}
    misses = []
    seen = set()
    for digest in ("6_final.digest", "6_gds.digest"):
        try:
            lines = read_text(build / digest).splitlines()
        except ViewError as error:
            misses.append(str(error))
            continue
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 2:
                continue
            checksum, source = fields
            name = Path(source).name
            if name not in wanted or Path(source).resolve().parent == build.resolve():
                continue
            view = folder / "cmc_corr" / wanted[name]
            if not view.is_file():
                misses.append(f"{view} is missing")
                continue
            if hashlib.sha256(view.read_bytes()).hexdigest() != checksum:
                misses.append(f"{view.name} differs from {source}, which {build / digest} lists")
            seen.add(name)
    if set(wanted) - seen:
        misses.append(f"{build} digests list no {sample(set(wanted) - seen)}")
    record("cmc_top", "built with", misses, f"partition views of {build}")


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("--top-build", type=Path, help="top run folder whose digests name the partition's views")
parser.add_argument("--levels", nargs="+", default=["cmc_corr", "cmc_top"])
arguments = parser.parse_args()

try:
    numbers = layer_numbers()
except (ViewError, KeyError) as error:
    print(f"FAIL  layer map: {error}")
    sys.exit(1)

libraries = {}
for level in arguments.levels:
    for corner in CORNERS:
        path = arguments.folder / level / f"{level}_{corner}.lib"
        libraries[str(path.resolve())] = level
try:
    liberty = read_liberty_views(libraries)
except ViewError as error:
    record("all", "liberty", [str(error)])
    liberty = {}

for level in arguments.levels:
    check_level(arguments.folder, level, numbers, liberty)
if arguments.top_build:
    check_built_with(arguments.folder, arguments.top_build)

failed = results.count("FAIL")
if failed or not results:
    print(f"check_views: FAIL, {failed} of {len(results)} checks")
    sys.exit(1)
print(f"check_views: PASS, {len(results)} checks")
