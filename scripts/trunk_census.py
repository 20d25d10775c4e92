# Failing clock trunk nets by driver and load kind, length and global-route cells, from the
# clock rule's log and the database it read
# Run as: openroad -python -exit scripts/trunk_census.py DATABASE CHECK_LOG

import bisect
import collections
import re
import sys

import odb

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|s?lgcp)_")
DIODE_CELL = re.compile(r"^sg13g2_antenna")
LENGTH_BINS = ((10, "under 10"), (30, "10 to 30"), (100, "30 to 100"), (float("inf"), "100 or more"))


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not DIODE_CELL.match(iterm.getInst().getMaster().getName())]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_leaf(net):
    return any(not TREE_CELL.match(iterm.getInst().getMaster().getName()) for iterm in loads(net))


def cell_kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("cmc_corr"):
        return "partition clk"
    if "lgcp" in master:
        return "clock gate"
    if "clkbalance" in name:
        return "balance buffer"
    if "delaybuf" in name or "clk_delay" in name:
        return "delay buffer"
    if name.endswith("_split") or "isolation" in name:
        return "ECO buffer"
    if TREE_CELL.match(master):
        return "tree buffer"
    return "other"


def load_kind(inst):
    kind = cell_kind(inst)
    net = output_net(inst)
    if kind in ("tree buffer", "balance buffer", "ECO buffer", "delay buffer") and net is not None and is_leaf(net):
        return "leaf buffer"
    return kind


def main(db_path, log_path):
    failing = []
    summary = None
    for line in open(log_path):
        fields = line.split()
        if len(fields) > 12 and fields[2] in ("trunk", "partition") and " FAIL " in line:
            failing.append(fields[0])
        match = re.match(r"clock rule: (\d+) of (\d+) trunk nets fail", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        print("trunk census: no summary line in the clock rule's log")
        return 1
    if len(failing) != summary[0]:
        print(f"trunk census: {len(failing)} failing rows against {summary[0]} in the summary")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        print("trunk census: the database holds no global route grid")
        return 1
    grid_x, grid_y = grid.getGridX(), grid.getGridY()

    rows = collections.Counter()
    for name in failing:
        net = block.findNet(name)
        if net is None:
            print(f"trunk census: net {name} is not in the database")
            return 1
        driver = net.getFirstOutput()
        driver_kind = cell_kind(driver.getInst()) if driver is not None else "port"
        kinds = sorted({load_kind(iterm.getInst()) for iterm in loads(net)})
        xs, ys, cells = [], [], set()
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
            cells.add((bisect.bisect_right(grid_x, box.xCenter()), bisect.bisect_right(grid_y, box.yCenter())))
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / um
        length = next(label for limit, label in LENGTH_BINS if span < limit)
        rows[(driver_kind, " + ".join(kinds), length, "one" if len(cells) == 1 else "several")] += 1

    print(f"{'driver':16s} {'loads':36s} {'pin span um':12s} {'gcells':8s} {'nets':>5s}")
    for (driver_kind, kinds, length, cells), count in sorted(rows.items(), key=lambda item: (-item[1], item[0])):
        print(f"{driver_kind:16s} {kinds:36s} {length:12s} {cells:8s} {count:5d}")
    print(f"trunk census: {len(failing)} of {summary[1]} trunk nets fail")
    by_driver = collections.Counter()
    for key, count in rows.items():
        by_driver[key[0]] += count
    print("trunk census: by driver: " + ", ".join(f"{kind} {count}" for kind, count in by_driver.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
