# Longest links of a level's scan chains, pin to pin and as routed, through repeaters.
# Run as: openroad -python -exit scripts/scan_links.py build/cmc_top/5_route.odb [--count 10]

import argparse
import re
import sys

import odb

REPEATER = re.compile(r"^sg13g2_(buf|dlygate)")
LOCKUP = re.compile(r"^sg13g2_dl[hl]")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BIT = re.compile(r"^scan_in\[(\d+)\]$")


def wire_length(net):
    """Routed length of a net: its detailed wire, else its global route guides, else 0."""
    wire = net.getWire()
    if wire is not None:
        return wire.getLength()
    return sum(max(guide.getBox().dx(), guide.getBox().dy()) for guide in net.getGuides())


def follow(net):
    """The chain element that a link net reaches through repeaters: (its input pin or scan_out port,
    repeaters passed, nets of the path), or None when it reaches none or more than one."""
    found = []
    pending = [(net, 0, [net])]
    seen = set()
    while pending:
        net, repeaters, nets = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append((bterm, repeaters, nets))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D") \
                    or pin.startswith("scan_in["):
                found.append((iterm, repeaters, nets))
            elif REPEATER.match(master) and pin == "A":
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append((output, repeaters + 1, nets + [output]))
    if len(found) != 1:
        return None, 0, []
    return found[0]


def center(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    found, x, y = term.getAvgXY()
    return x, y


def name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def main(path, count):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    ports = sorted((bterm for bterm in block.getBTerms() if BIT.match(bterm.getName())),
                   key=lambda bterm: int(BIT.match(bterm.getName()).group(1)))
    if not ports:
        print("scan links: FAIL, no scan_in port")
        return 1
    links = []
    problems = []
    for port in ports:
        chain = int(BIT.match(port.getName()).group(1))
        source = port
        net = port.getNet()
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            target, repeaters, nets = follow(net)
            if target is None:
                problems.append(f"chain {chain}: no single next element after {name(source)}")
                break
            (x0, y0), (x1, y1) = center(source), center(target)
            links.append((abs(x1 - x0) + abs(y1 - y0), sum(wire_length(n) for n in nets), repeaters, chain,
                          name(source), name(target)))
            if isinstance(target, odb.dbBTerm):
                break
            inst = target.getInst()
            pin = target.getMTerm().getName()
            if pin.startswith("scan_in"):
                source = inst.findITerm(pin.replace("scan_in", "scan_out"))
            elif SCAN_FLOP.match(inst.getMaster().getName()) or LOCKUP.match(inst.getMaster().getName()):
                source = inst.findITerm("Q")
            else:
                problems.append(f"chain {chain}: {name(target)} is no chain element")
                break
            net = source.getNet()
        else:
            problems.append(f"chain {chain}: ends at {name(source)} without a scan_out port")
    if not links:
        print(f"scan links: FAIL, no link traced from the scan_in ports of {path}")
        for problem in problems[:10]:
            print(f"  {problem}")
        return 1
    # Links that leave a partition's scan_out are timed for hold only, so they are listed apart
    wired = any(link[1] for link in links)
    print(f"scan links: {path}, {len(ports)} chains, {len(links)} links, "
          f"{'routed length' if wired else 'no routes'}")
    for kind in ("top", "partition"):
        chosen = [link for link in links if ("scan_out[" in link[4]) == (kind == "partition")]
        if not chosen:
            continue
        print(f"links from {'the top' if kind == 'top' else 'partition scan_out pins'}: {len(chosen)}")
        print(f"{'pin to pin um':>13s} {'nets um':>10s} {'repeaters':>9s} {'chain':>5s}  from -> to")
        for distance, length, repeaters, chain, start, end in sorted(chosen, reverse=True)[:count]:
            print(f"{distance / um:13.1f} {length / um:10.1f} {repeaters:9d} {chain:5d}  {start} -> {end}")
        longest = max(chosen)
        print(f"scan links: {kind} longest pin to pin {longest[0] / um:.1f} um with {longest[2]} repeaters, "
              f"{longest[4]} -> {longest[5]}")
    for problem in problems:
        print(f"  {problem}")
    print("scan links: FAIL" if problems else "scan links: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/scan_links.py")
    parser.add_argument("database")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    sys.exit(main(args.database, args.count))
