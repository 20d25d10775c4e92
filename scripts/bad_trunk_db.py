# Copy of a routed partition with two passing trunk nets spoiled far from their pins, for scripts/check_clock_rule.py
# Run as: openroad -python -exit scripts/bad_trunk_db.py build/cmc_corr/6_1_route.odb build/checks/bad_trunk.odb

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clock_rule as rule  # noqa: E402

STUB_UM = 6.0
CLEARANCE_UM = 12.0


def open_spot(net, tech, um):
    """Midpoint of a Metal4 segment of the net that lies well clear of every pin shape."""
    clear = [rule.grown(shape, round((CLEARANCE_UM + STUB_UM) * um)) for shape in rule.pin_shapes(net)]
    for layer_name, x0, y0, x1, y1, width in rule.routed(net, tech)[0]:
        if layer_name != "Metal4" or abs(x1 - x0) + abs(y1 - y0) < 2 * STUB_UM * um:
            continue
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        if not rule.within(x, y, clear):
            return x, y, y0 == y1
    return None


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    widths = {name: rule.WIDTH_FACTOR * tech.findLayer(name).getWidth() for name in rule.TRUNK_LAYERS}
    access_dbu = round(rule.PIN_ACCESS_UM * um)
    metal3 = tech.findLayer("Metal3")
    metal4 = tech.findLayer("Metal4")
    via3 = next(via for via in tech.getVias()
                if via.getBottomLayer() == metal3 and via.getTopLayer() == metal4)
    stub = round(STUB_UM * um)

    # Two trunk nets that pass today, each with room for a stub far from its pins
    found = rule.tree_nets(block.findBTerm("clk").getNet(), "clk", {})
    chosen = []
    for name in sorted(found):
        net = found[name][0]
        if rule.net_kind(net) != "trunk" or net.getWire() is None:
            continue
        problems, route_kind, lengths = rule.judge(net, tech, widths, access_dbu)
        spot = open_spot(net, tech, um)
        if not problems and spot is not None:
            chosen.append((net, spot))
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        print("bad trunk: fewer than two passing trunk nets with room for a stub")
        return 1

    # A Metal3 detour on the first net and a Metal4 stub at the kit's width on the second, each
    # at right angles to the wire it leaves
    for (net, (x, y, along_x)), kind in zip(chosen, ("off-layer Metal3", "narrow Metal4")):
        end = (x, y + stub) if along_x else (x + stub, y)
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(metal4, "ROUTED")
        encoder.addPoint(x, y)
        if kind.endswith("Metal3"):
            encoder.addTechVia(via3)
        encoder.addPoint(*end)
        encoder.end()
        print(f"bad trunk: {net.getName()} {kind} from ({x / um:.2f}, {y / um:.2f}) to ({end[0] / um:.2f}, "
              f"{end[1] / um:.2f}) um")

    odb.write_db(db, target)
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/bad_trunk_db.py")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    sys.exit(main(args.source, args.target))
