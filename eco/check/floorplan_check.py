import argparse
import sys
from collections import Counter
from pathlib import Path

import odb


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return chip.getBlock()


# FLOORPLAN FIGURES
def outline(block):
    return {"die": [rect(block.getDieArea())], "core": [rect(block.getCoreArea())]}


def rows(block):
    return Counter((row.getSite().getName(), *row.getOrigin(), str(row.getOrient()), row.getDirection(),
                    row.getSiteCount(), row.getSpacing()) for row in block.getRows())


def pins(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), *rect(box), str(bpin.getPlacementStatus())))
        shapes[bterm.getName()] = (bterm.getIoType(), sorted(boxes))
    return shapes


def pin_order(block, shapes):
    # A pin belongs to the die edge that its first shape touches, and is
    # ordered along that edge by its centre. Supply pins are strap pins over
    # the core, so they are compared as shapes only.
    x_min, y_min, x_max, y_max = rect(block.getDieArea())
    edges = {"west": [], "east": [], "south": [], "north": [], "off the edges": []}
    supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    for name, (_, boxes) in shapes.items():
        if name in supplies:
            continue
        if not boxes:
            edges["off the edges"].append((0, name))
            continue
        _, left, bottom, right, top, _ = boxes[0]
        if left == x_min:
            edges["west"].append(((bottom + top) // 2, name))
        elif right == x_max:
            edges["east"].append(((bottom + top) // 2, name))
        elif bottom == y_min:
            edges["south"].append(((left + right) // 2, name))
        elif top == y_max:
            edges["north"].append(((left + right) // 2, name))
        else:
            edges["off the edges"].append(((left + right) // 2, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def block_instances(block):
    placed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        halo = inst.getHalo()
        placed.setdefault(master.getName(), {})[inst.getName()] = (
            *inst.getLocation(), str(inst.getOrient()), str(inst.getPlacementStatus()),
            rect(halo) if halo is not None else None)
    return placed


def keep_outs(block):
    placement = Counter((rect(blockage.getBBox()), blockage.isSoft(), blockage.getMaxDensity(),
                         blockage.getInstance().getName() if blockage.getInstance() else None)
                        for blockage in block.getBlockages())
    routing = Counter()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName() if box.getTechLayer() else None
        routing[(layer, rect(box), obstruction.isSlotObstruction(), obstruction.isFillObstruction(),
                 obstruction.isPushedDown(),
                 obstruction.getMinSpacing() if obstruction.hasMinSpacing() else None,
                 obstruction.getEffectiveWidth() if obstruction.hasEffectiveWidth() else None,
                 obstruction.getInstance().getName() if obstruction.getInstance() else None)] += 1
    regions = Counter((region.getName(), str(region.getRegionType()),
                       tuple(sorted(rect(box) for box in region.getBoundaries())))
                      for region in block.getRegions())
    return placement, routing, regions


def cells_in_keep_outs(block):
    hard = [rect(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    inside = []
    for inst in block.getInsts():
        left, bottom, right, top = rect(inst.getBBox())
        for x_min, y_min, x_max, y_max in hard:
            if left < x_max and right > x_min and bottom < y_max and top > y_min:
                inside.append(f"{inst.getName()} ({inst.getMaster().getName()}) at {left} {bottom}")
                break
    return len(hard), inside


def power_grid(block):
    nets = {}
    wires = {}
    vias = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        name = net.getName()
        nets[name] = str(net.getSigType())
        wires[name] = Counter()
        vias[name] = Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                kind = (str(swire.getWireType()), str(box.getWireShapeType()))
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[name][(via.getName(), *box.getViaXY(), *kind)] += 1
                else:
                    wires[name][(box.getTechLayer().getName(), *rect(box), *kind)] += 1
    return nets, wires, vias


# COMPARISON
class Report:
    def __init__(self, limit):
        self.limit = limit
        self.failed = []

    def item(self, name, passed, summary, details=()):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {summary}")
        if not passed:
            self.failed.append(name)
            details = list(details)
            for line in details[:self.limit]:
                print(f"        {line}")
            if len(details) > self.limit:
                print(f"        ... {len(details) - self.limit} more")

    def counters(self, name, start, final, noun):
        lost = start - final
        new = final - start
        details = [f"missing {key}" for key in sorted(lost.elements(), key=str)]
        details += [f"new     {key}" for key in sorted(new.elements(), key=str)]
        summary = f"{sum(start.values())} {noun} at start, {sum(final.values())} now"
        if lost or new:
            summary += f", {sum(lost.values())} missing, {sum(new.values())} new"
        self.item(name, not lost and not new, summary, details)

    def mapping(self, name, start, final, noun):
        details = []
        for key in sorted(set(start) | set(final)):
            if key not in final:
                details.append(f"{key}: removed (was {start[key]})")
            elif key not in start:
                details.append(f"{key}: added {final[key]}")
            elif start[key] != final[key]:
                details.append(f"{key}: {start[key]} -> {final[key]}")
        summary = f"{len(start)} {noun} at start, {len(final)} now"
        if details:
            summary += f", {len(details)} differ"
        self.item(name, not details, summary, details)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="first-closure database")
    parser.add_argument("--final", required=True, help="post-ECO database")
    parser.add_argument("--details", type=int, default=12, help="differences printed per item")
    args = parser.parse_args()

    print(f"{args.level}: {args.final} against {args.start}")
    start = load(args.start)
    final = load(args.final)
    report = Report(args.details)

    # The start must hold a floorplan at all, or every comparison below is empty.
    start_pins = pins(start)
    start_blocks = block_instances(start)
    start_nets, start_wires, start_vias = power_grid(start)
    report.item("start database", bool(start_pins and start_blocks and start_nets),
                f"{len(start_pins)} pins, {sum(len(v) for v in start_blocks.values())} block instances, "
                f"{len(start_nets)} special nets")

    # DIE, CORE AND ROWS
    for name, figures in outline(start).items():
        now = outline(final)[name]
        report.item(name, figures == now, f"{figures[0]} at start, {now[0]} now")
    report.counters("rows", rows(start), rows(final), "rows")

    # PINS
    final_pins = pins(final)
    report.mapping("pin names and directions", {n: v[0] for n, v in start_pins.items()},
                   {n: v[0] for n, v in final_pins.items()}, "pins")
    report.mapping("pin shapes", {n: v[1] for n, v in start_pins.items()},
                   {n: v[1] for n, v in final_pins.items()}, "pins")
    report.mapping("pin layers", {n: sorted({b[0] for b in v[1]}) for n, v in start_pins.items()},
                   {n: sorted({b[0] for b in v[1]}) for n, v in final_pins.items()}, "pins")
    start_order = pin_order(start, start_pins)
    final_order = pin_order(final, final_pins)
    for edge in start_order:
        details = []
        if start_order[edge] != final_order[edge]:
            for index, (before, after) in enumerate(zip(start_order[edge], final_order[edge])):
                if before != after:
                    details.append(f"position {index}: {before} at start, {after} now")
            if len(start_order[edge]) != len(final_order[edge]):
                details.append(f"{len(start_order[edge])} pins at start, {len(final_order[edge])} now")
        report.item(f"pin order, {edge}" if edge == "off the edges" else f"pin order, {edge} edge", not details,
                    f"{len(start_order[edge])} pins at start, {len(final_order[edge])} now", details)

    # PARTITIONS AND MACROS
    final_blocks = block_instances(final)
    for master in sorted(set(start_blocks) | set(final_blocks)):
        report.mapping(f"placement of {master}", start_blocks.get(master, {}), final_blocks.get(master, {}),
                       "instances (x, y, orientation, status, halo)")

    # KEEP-OUTS
    start_placement, start_routing, start_regions = keep_outs(start)
    final_placement, final_routing, final_regions = keep_outs(final)
    report.counters("placement blockages", start_placement, final_placement, "blockages")
    report.counters("routing blockages", start_routing, final_routing, "obstructions")
    report.counters("regions", start_regions, final_regions, "regions")
    hard, inside = cells_in_keep_outs(final)
    report.item("cells inside hard placement blockages", not inside,
                f"{len(inside)} cells in {hard} hard blockages now", inside)

    # POWER GRID
    final_nets, final_wires, final_vias = power_grid(final)
    report.mapping("special nets", start_nets, final_nets, "nets")
    for net in sorted(start_nets):
        report.counters(f"grid wires of {net}", start_wires[net], final_wires.get(net, Counter()), "shapes")
        report.counters(f"grid vias of {net}", start_vias[net], final_vias.get(net, Counter()), "vias")

    if report.failed:
        print(f"eco-floorplan-check {args.level}: FAIL ({len(report.failed)} items: {', '.join(report.failed)})")
        return 1
    print(f"eco-floorplan-check {args.level}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  eco-floorplan-check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
