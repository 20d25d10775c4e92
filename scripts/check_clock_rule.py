# Holds every clock net above the leaf buffers to the trunk rule: Metal4 and Metal5 at the clock_trunk width.
# Run as: openroad -python -exit scripts/check_clock_rule.py build/cmc_corr/6_final.odb

import argparse
import bisect
import os
import re
import sys
import traceback

import odb

LUT_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
PARTITION_MASTERS = ("cmc_corr",)
CLOCK_PORTS = ("clk", "ring_clk")
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2
BAND_LAYER = "Metal4"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|s?lgcp)_")
DIODE_CELL = re.compile(r"^sg13g2_antenna")

# Wiring within this distance of a pin shape is the pin's via stack and may take any layer and width
PIN_ACCESS_UM = 2.0


class CannotRun(Exception):
    pass


def is_partition(inst):
    master = inst.getMaster()
    return master.isBlock() and master.getName() in PARTITION_MASTERS


def loads(net):
    """Input pins on a net, less antenna diodes, which carry no clock."""
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not DIODE_CELL.match(iterm.getInst().getMaster().getName())]


def tree_nets(net, root, found):
    """Nets of the clock tree from a net down, through buffers, inverters and clock gates."""
    if net.getName() in found:
        return found
    found[net.getName()] = (net, root)
    for iterm in loads(net):
        inst = iterm.getInst()
        if not TREE_CELL.match(inst.getMaster().getName()) or iterm.getMTerm().getName() not in ("A", "CLK"):
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                tree_nets(output.getNet(), root, found)
    return found


def net_kind(net):
    """trunk, partition (into a partition's clk pin), mixed (tree cells and registers) or leaf."""
    tree = other = partition = 0
    for iterm in loads(net):
        inst = iterm.getInst()
        if TREE_CELL.match(inst.getMaster().getName()):
            tree += 1
        elif is_partition(inst) and iterm.getMTerm().getName() == "clk":
            partition += 1
        else:
            other += 1
    if partition:
        return "partition"
    if tree and other:
        return "mixed"
    return "trunk" if tree else "leaf"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", iterm.getInst().getMaster().getName()
    for bterm in net.getBTerms():
        return bterm.getName(), "port"
    return "-", "-"


def grown(box, grow):
    return odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)


def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        shapes += [rect for layer, rect in iterm.getGeometries()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    return shapes


def routed(net, tech):
    """Segments (layer, x0, y0, x1, y1, width) and vias (lower layer, upper layer, x, y) of a net's detailed route."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    layer = rule = point = width = None
    virtual = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            rule = point = None
            virtual = opcode == odb.dbWireDecoder.VWIRE
        elif opcode == odb.dbWireDecoder.RULE:
            layer_rule = decoder.getRule()
            rule = layer_rule.getNonDefaultRule()
            width = layer_rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point and not virtual:
                segments.append((layer.getName(), point[0], point[1], x, y, width))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            vias.append((via.getBottomLayer().getName(), via.getTopLayer().getName(), point[0], point[1]))
            # The path's rule holds on past a via, at the new layer's width
            layer = decoder.getLayer()
            width = layer.getWidth()
            if rule is not None and rule.getLayerRule(layer) is not None:
                width = rule.getLayerRule(layer).getWidth()
    return segments, vias


def guided(net):
    """Global route guides as segments of unknown width, along their longer side."""
    segments = []
    for guide in net.getGuides():
        box = guide.getBox()
        if box.dx() >= box.dy():
            segments.append((guide.getLayer().getName(), box.xMin(), box.yCenter(), box.xMax(), box.yCenter(), None))
        else:
            segments.append((guide.getLayer().getName(), box.xCenter(), box.yMin(), box.xCenter(), box.yMax(), None))
    return segments


def span(x0, y0, x1, y1, area):
    """Part of a straight segment inside a box, as (low, high) along the segment, or None."""
    if y0 == y1:
        if not area.yMin() <= y0 <= area.yMax():
            return None
        low, high = max(min(x0, x1), area.xMin()), min(max(x0, x1), area.xMax())
    else:
        if not area.xMin() <= x0 <= area.xMax():
            return None
        low, high = max(min(y0, y1), area.yMin()), min(max(y0, y1), area.yMax())
    return (low, high) if low < high else None


def outside(x0, y0, x1, y1, areas, low=None, high=None):
    """Length of a segment, or of its part from low to high, outside every area."""
    if low is None:
        low, high = (min(x0, x1), max(x0, x1)) if y0 == y1 else (min(y0, y1), max(y0, y1))
    covered = sorted(found for found in (span(x0, y0, x1, y1, area) for area in areas) if found)
    inside = 0
    reach = low
    for start, end in covered:
        start, end = max(start, reach), min(end, high)
        if end > start:
            inside += end - start
            reach = end
    return (high - low) - inside


def inside(x0, y0, x1, y1, area):
    found = span(x0, y0, x1, y1, area)
    return found[1] - found[0] if found else 0


def within(x, y, areas):
    return any(area.xMin() <= x <= area.xMax() and area.yMin() <= y <= area.yMax() for area in areas)


def lut_band(block):
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == LUT_MASTER]
    if len(banks) != 4:
        raise CannotRun(f"{len(banks)} LUT banks ({LUT_MASTER}) found, four expected")
    core = block.getCoreArea()
    lower_top = min(box.yMax() for box in banks)
    upper_bottom = max(box.yMin() for box in banks)
    if upper_bottom <= lower_top:
        raise CannotRun("no LUT band between the bank rows")
    return odb.Rect(core.xMin(), lower_top, core.xMax(), upper_bottom)


def gcell_of(grid):
    if grid is None:
        return None
    xs, ys = sorted(grid.getGridX()), sorted(grid.getGridY())
    if not xs or not ys:
        return None
    return lambda x, y: (bisect.bisect_right(xs, x), bisect.bisect_right(ys, y))


def band_usage(block, tech, band):
    """Metal4 wire length of every routed net inside the band, and its Metal4 track length."""
    length = 0
    for net in block.getNets():
        if net.getWire() is None or net.isSpecial():
            continue
        for layer_name, x0, y0, x1, y1, width in routed(net, tech)[0]:
            if layer_name == BAND_LAYER:
                length += inside(x0, y0, x1, y1, band)
    tracks = block.findTrackGrid(tech.findLayer(BAND_LAYER))
    if tracks is None:
        raise CannotRun(f"no {BAND_LAYER} track grid")
    columns = sum(1 for x in tracks.getGridX() if band.xMin() <= x <= band.xMax())
    return length, columns * band.dy()


def gr_usage(block, tech, band):
    """Metal4 usage and capacity of the global route's cells inside the band, where the database holds them."""
    grid = block.getGCellGrid()
    if grid is None:
        return None
    layer = tech.findLayer(BAND_LAYER)
    xs, ys = grid.getGridX(), grid.getGridY()
    usage = capacity = 0
    for i in range(len(xs)):
        for j in range(len(ys)):
            if band.yMin() <= ys[j] < band.yMax() and band.xMin() <= xs[i] < band.xMax():
                usage += grid.getUsage(layer, i, j)
                capacity += grid.getCapacity(layer, i, j)
    return (usage, capacity) if capacity else None


def judge(net, tech, widths, access_dbu, keep_out=None, band=None):
    """Rule misses of one trunk net, keyed by (kind, layer), with its route kind, layer lengths and band length."""
    route = routed(net, tech)
    if route is not None:
        segments, vias = route
        route_kind = "detailed"
    else:
        segments, vias = guided(net), []
        route_kind = "global" if segments else "none"
    access = [grown(shape, access_dbu) for shape in pin_shapes(net)]
    problems = {}

    def add(what, layer_name, amount):
        problems[(what, layer_name)] = problems.get((what, layer_name), 0) + amount

    if not segments:
        add("unrouted", "-", 0)
    lengths = {"Metal4": 0, "Metal5": 0, "total": 0, "band": 0}
    for layer_name, x0, y0, x1, y1, width in segments:
        length = abs(x1 - x0) + abs(y1 - y0)
        lengths["total"] += length
        if layer_name in TRUNK_LAYERS:
            lengths[layer_name] += length
            if width is not None and width < widths[layer_name]:
                away = outside(x0, y0, x1, y1, access)
                if away > 0:
                    add("narrow", layer_name, away)
        elif tech.findLayer(layer_name).getType() == "ROUTING":
            away = outside(x0, y0, x1, y1, access)
            if away > 0:
                add("off-layer", layer_name, away)
        if band is not None and layer_name == BAND_LAYER:
            lengths["band"] += inside(x0, y0, x1, y1, band)
        for area_name, area in (keep_out or {}).items():
            part = span(x0, y0, x1, y1, area)
            away = outside(x0, y0, x1, y1, access, *part) if part else 0
            if away > 0:
                add("over", area_name, away)
    for lower, upper, x, y in vias:
        if lower not in TRUNK_LAYERS and not within(x, y, access):
            add("via", f"{lower}-{upper}", 1)
    return problems, route_kind, lengths


def main(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    access_dbu = round(PIN_ACCESS_UM * um)
    errors = []

    # Widths of the rule
    # The flow's clock_trunk rule (flow/grade.py) must give each trunk layer twice the kit's width
    widths = {name: WIDTH_FACTOR * tech.findLayer(name).getWidth() for name in TRUNK_LAYERS}
    trunk_rule = block.findNonDefaultRule(TRUNK_RULE)
    if trunk_rule is None:
        errors.append(f"no {TRUNK_RULE} rule in the database")
    else:
        for name in TRUNK_LAYERS:
            layer_rule = trunk_rule.getLayerRule(tech.findLayer(name))
            if layer_rule is None or layer_rule.getWidth() < widths[name]:
                errors.append(f"{TRUNK_RULE} is narrower than {widths[name] / um:.2f} um on {name}")

    # Level
    # The partitions block Metal1 to Metal5, so no top clock wire may cross one
    partitions = sorted((inst for inst in block.getInsts() if is_partition(inst)), key=lambda inst: inst.getName())
    band = None
    if partitions:
        keep_out = {inst.getName(): inst.getBBox() for inst in partitions}
        ports = CLOCK_PORTS
        print(f"clock rule: top {block.getName()}, {len(partitions)} partitions, no top wire over a partition")
    else:
        keep_out = {}
        ports = CLOCK_PORTS[:1]
        band = lut_band(block)
        print(f"clock rule: partition {block.getName()}, LUT band x {band.xMin() / um:.2f} to {band.xMax() / um:.2f} um, "
              f"y {band.yMin() / um:.2f} to {band.yMax() / um:.2f} um")
    print(f"clock rule: trunk width {', '.join(f'{name} {width / um:.2f} um' for name, width in widths.items())}, "
          f"any layer and width within {PIN_ACCESS_UM:.1f} um of a pin shape")

    # Every clock net from the clock ports
    found = {}
    for name in ports:
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            errors.append(f"no {name} port net")
            continue
        tree_nets(port.getNet(), name, found)
    for net in block.getNets():
        if net.getSigType() == "CLOCK" and net.getName() not in found:
            errors.append(f"{net.getName()}: clock net not reached from {', '.join(ports)}")
    if partitions and not any(net_kind(net) == "partition" for net, root in found.values()):
        errors.append("no clock net reaches a partition clk pin")

    # Net by net
    cell_at = gcell_of(block.getGCellGrid())
    counts = {}
    failing = {}
    band_trunk = 0
    guide_only = 0
    print(f"{'net':60s} {'root':8s} {'kind':9s} {'rule':11s} {'route':8s} {'length':>8s} {'gcells':>6s} "
          f"{'driver':50s} {'master':18s} {'Metal4':>8s} {'Metal5':>8s} {'band M4':>8s}  result")
    for name in sorted(found):
        net, root = found[name]
        kind = net_kind(net)
        counts.setdefault((root, kind), [0, 0])
        counts[(root, kind)][0] += 1
        if kind not in ("trunk", "partition"):
            continue

        problems, route_kind, lengths = judge(net, tech, widths, access_dbu, keep_out, band)
        if route_kind != "detailed":
            guide_only += 1
        band_trunk += lengths["band"]

        # Driver and loads in one global route cell
        cells = "-"
        if cell_at is not None:
            pins = [iterm.getBBox() for iterm in net.getITerms()
                    if not DIODE_CELL.match(iterm.getInst().getMaster().getName())]
            pins += [bterm.getBBox() for bterm in net.getBTerms()]
            cells = str(len({cell_at(box.xCenter(), box.yCenter()) for box in pins}))

        driver, master = driver_of(net)
        rule = net.getNonDefaultRule()
        rule_name = rule.getName() if rule is not None else "-"
        if problems:
            parts = []
            for (what, layer_name), amount in sorted(problems.items()):
                if what == "via":
                    parts.append(f"via {layer_name} x{amount}")
                elif what == "unrouted":
                    parts.append("unrouted")
                elif what == "over":
                    parts.append(f"over {layer_name} {amount / um:.1f} um")
                else:
                    parts.append(f"{what} {layer_name} {amount / um:.1f} um")
            result = "FAIL " + ", ".join(parts)
            counts[(root, kind)][1] += 1
            failing[name] = problems
        else:
            result = "ok"
        print(f"{name:60s} {root:8s} {kind:9s} {rule_name:11s} {route_kind:8s} {lengths['total'] / um:8.1f} {cells:>6s} "
              f"{driver:50s} {master:18s} {lengths['Metal4'] / um:8.1f} {lengths['Metal5'] / um:8.1f} "
              f"{lengths['band'] / um:8.1f}  {result}")

    # Summary
    print()
    print(f"{'root':8s} {'kind':9s} {'nets':>6s} {'fail':>6s}")
    for (root, kind), (total, failed) in sorted(counts.items()):
        held = kind in ("trunk", "partition")
        print(f"{root:8s} {kind:9s} {total:6d} {failed if held else '-':>6}")
    held = sum(total for (root, kind), (total, failed) in counts.items() if kind in ("trunk", "partition"))
    into = sum(total for (root, kind), (total, failed) in counts.items() if kind == "partition")
    mixed = sum(total for (root, kind), (total, failed) in counts.items() if kind == "mixed")
    leaves = sum(total for (root, kind), (total, failed) in counts.items() if kind == "leaf")
    print(f"clock rule: {len(found)} clock nets from {', '.join(ports)}: {held} trunk ({into} into partition clk pins), "
          f"{mixed} mixed, {leaves} leaf")
    by_kind = {}
    for problems in failing.values():
        for what, layer_name in problems:
            key = f"{what} {layer_name}" if what not in ("over", "unrouted") else what
            by_kind[key] = by_kind.get(key, 0) + 1
    if by_kind:
        print("clock rule: failing nets by kind: " + ", ".join(f"{key} {count}" for key, count in sorted(by_kind.items())))
    if guide_only:
        errors.append(f"{guide_only} trunk nets have no detailed route, so their widths are not judged")

    # LUT band figures
    if band is not None:
        length, tracks = band_usage(block, tech, band)
        source = f", {guide_only} trunk nets on guides" if guide_only else ""
        print(f"clock rule: LUT band {BAND_LAYER} in the detailed route: trunks {band_trunk / um:.1f} um{source}, "
              f"every net {length / um:.1f} um, of {tracks / um:.1f} um of tracks ({100 * length / tracks:.1f}%)")
        usage = gr_usage(block, tech, band)
        if usage is None:
            print(f"clock rule: LUT band {BAND_LAYER} in the global route: no usage held in the database")
        else:
            print(f"clock rule: LUT band {BAND_LAYER} in the global route: {usage[0]:.0f} of {usage[1]:.0f} gcell tracks "
                  f"used ({100 * usage[0] / usage[1]:.1f}%)")
    else:
        print("clock rule: no LUT band at this level, the bands lie inside the partitions")

    for error in errors:
        print(f"clock rule: error: {error}")
    if not held:
        print("clock rule: error: no trunk nets found, the tree is not built")
        errors.append("no trunk nets")
    print(f"clock rule: {len(failing)} of {held} trunk nets fail")
    passed = not failing and not errors
    print("clock rule: PASS" if passed else "clock rule: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/check_clock_rule.py")
    parser.add_argument("database")
    args = parser.parse_args()
    try:
        status = main(args.database)
    except CannotRun as error:
        print(f"clock rule: error: {error}")
        print("clock rule: FAIL")
        status = 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("clock rule: error: the check crashed")
        print("clock rule: FAIL")
        status = 1
    sys.exit(status)
