"""Guard bands for the grade ECO's route: keep new wires off the port-arc nets.

Usage (OpenROAD's Python):
  openroad -python -no_splash -exit grade_guard.py add IN.odb OUT.odb REPORT
  openroad -python -no_splash -exit grade_guard.py remove IN.odb OUT.odb REPORT

The hand-off models of a release give each port's arcs, and the release-to-
release receipt allows an arc to move by no more than its tolerance. In the
first grade ECO (pass 14's database) the new net eco_grade_pes_bad_half1 ran
12.9 um of met1 two tracks from sync_wr_inhibit, the output net of the weak
flop that drives the port wr_inhibit. Its 0.66 fF of coupling moved the port's
clock-to-output at the slow corner by 6.1 ps, against the tolerance of 5 ps.

'add' finds the nets that set the block's port arcs: every clock net, and every
net on a path from a port to the first register or macro and from the last one
to a port. Within 10 um of any net that the ECO route is to route (a net with
pins and no wire), it lays obstructions on met1 to met4 beside each wire of
those nets, on the same layer, out to the third routing track on each side.
The bands keep twice the layer's spacing from every existing shape, so that no
existing wire breaks a rule against them, and they leave 1 um around each pin
of the nets to be routed free, so that every such pin stays reachable. Each
obstruction carries the property grade_guard.

'remove' takes every obstruction with that property away again and fails if the
database holds any other obstruction, since the base block has none.
"""

import bisect
import re
import sys

import odb

GUARD_LAYERS = ("met1", "met2", "met3", "met4")
TRACKS = 3  # tracks guarded on each side of a port-arc wire
REGION_MARGIN = 10.0  # um around the pins of each net to be routed
PIN_CLEARANCE = 1.0  # um kept free around each pin of a net to be routed
SMALLEST = 0.3  # um; a shorter piece of track is not laid
MIN_RUN = 1.0  # um; shorter runs of a guarded wire couple little and get no guard
MARGIN = 10  # dbu added to every spacing
WIDE_WIDTH = 3.0  # um; a shape this wide needs twice the spacing (sky130 met1 to met4)
WIDE_SPACING = 2
PROPERTY = "grade_guard"
TILE = 20000  # dbu, bucket size of the shape index

# Registers, latches and clock gates of sky130_fd_sc_hd end a port path
SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr]|s?dlclkp)")


def fail(message):
    print(f"grade_guard: ERROR {message}")
    sys.exit(1)


def stops(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.search(master.getName()) is not None


def port_nets(block):
    """Nets between the ports and the first or last register or macro."""
    # Each direction keeps its own record of the nets it has passed, since a
    # net that a walk from an input reached can still lead back to a register
    # from an output.
    found = {True: set(), False: set()}

    def walk(net, forward):
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current.getName() in found[forward]:
                continue
            if current.getSigType() in ("POWER", "GROUND"):
                continue
            found[forward].add(current.getName())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if stops(inst):
                    continue
                entering = iterm.isInputSignal() if forward else iterm.isOutputSignal()
                if not entering:
                    continue
                for other in inst.getITerms():
                    leaving = other.isOutputSignal() if forward else other.isInputSignal()
                    if leaving and other.getNet() is not None:
                        stack.append(other.getNet())

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        io = bterm.getIoType()
        if io in ("INPUT", "INOUT"):
            walk(bterm.getNet(), True)
        if io in ("OUTPUT", "INOUT"):
            walk(bterm.getNet(), False)
    return found[True] | found[False]


def wire_boxes(wire):
    """(layer name, rect) of each wire and via shape of a routed net."""
    boxes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                extent = via.getBBox()
                dx, dy = item.xMin() - extent.xMin(), item.yMin() - extent.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        boxes.append((layer.getName(), (box.xMin() + dx, box.yMin() + dy,
                                                        box.xMax() + dx, box.yMax() + dy)))
            else:
                boxes.append((shape.layer.getName(),
                              (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def subtract(rect, cutter):
    """Pieces of rect outside cutter."""
    if not overlaps(rect, cutter):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = max(cutter[0], x0), max(cutter[1], y0), min(cutter[2], x1), min(cutter[3], y1)
    pieces = []
    if y0 < cy0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if x0 < cx0:
        pieces.append((x0, cy0, cx0, cy1))
    if cx1 < x1:
        pieces.append((cx1, cy0, x1, cy1))
    return pieces


class Index:
    """Rectangles of one layer, bucketed by tile."""

    def __init__(self):
        self.tiles = {}

    def add(self, rect):
        for tx in range(rect[0] // TILE, rect[2] // TILE + 1):
            for ty in range(rect[1] // TILE, rect[3] // TILE + 1):
                self.tiles.setdefault((tx, ty), []).append(rect)

    def near(self, rect):
        seen = set()
        for tx in range(rect[0] // TILE, rect[2] // TILE + 1):
            for ty in range(rect[1] // TILE, rect[3] // TILE + 1):
                for item in self.tiles.get((tx, ty), ()):
                    if item not in seen and overlaps(item, rect):
                        seen.add(item)
                        yield item


def in_regions(rect, regions):
    return [region for region in regions if overlaps(rect, region)]


def add(block, tech, report):
    dbu = block.getDbUnitsPerMicron()
    layers = {name: tech.findLayer(name) for name in GUARD_LAYERS}
    if any(layer is None for layer in layers.values()):
        fail("the technology lacks one of " + ", ".join(GUARD_LAYERS))
    grids = {}
    for name, layer in layers.items():
        grid = block.findTrackGrid(layer)
        if grid is None:
            fail(f"{name} has no track grid")
        coords = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
        grids[name] = sorted(coords)
    if len(block.getObstructions()) != 0:
        fail(f"the database already holds {len(block.getObstructions())} obstructions")

    # Nets that the route is to route, their pins and the regions around them
    to_route = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        # A net that keeps its wire and gains a pin on a new cell is routed
        # too, from its wire to that pin (grade_eco.tcl).
        if net.getWire() is None or any(iterm.getInst().getName().startswith("eco_grade_")
                                        for iterm in net.getITerms()):
            to_route.append(net)
    if not to_route:
        fail("no net is waiting for the route, so there is nothing to guard")
    pins = []
    regions = []
    for net in to_route:
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        boxes += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
        rects = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
        pins += [bloat(rect, int(PIN_CLEARANCE * dbu)) for rect in rects]
        regions.append(bloat((min(r[0] for r in rects), min(r[1] for r in rects),
                              max(r[2] for r in rects), max(r[3] for r in rects)),
                             int(REGION_MARGIN * dbu)))
    routing = {net.getName() for net in to_route}

    # Nets that set the port arcs
    ports = port_nets(block)
    clocks = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    guarded_names = (ports | clocks) - routing

    # Every existing shape on the guarded layers near the regions
    index = {name: Index() for name in GUARD_LAYERS}
    victims = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer, rect in wire_boxes(wire):
            if layer in index and in_regions(bloat(rect, TILE), regions):
                index[layer].add(rect)
                if net.getName() in guarded_names:
                    victims.append((net.getName(), layer, rect))
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if layer is not None and layer.getName() in index and in_regions(bloat(rect, TILE), regions):
                    index[layer.getName()].add(rect)
    for inst in block.getInsts():
        box = inst.getBBox()
        if not in_regions(bloat((box.xMin(), box.yMin(), box.xMax(), box.yMax()), TILE), regions):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        geometry = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                    for box in mpin.getGeometry()]
        geometry += list(master.getObstructions())
        for item in geometry:
            layer = item.getTechLayer()
            if layer is None or layer.getName() not in index:
                continue
            # The binding transforms points but not rectangles
            low, high = odb.Point(item.xMin(), item.yMin()), odb.Point(item.xMax(), item.yMax())
            transform.apply(low)
            transform.apply(high)
            index[layer.getName()].add((min(low.x(), high.x()), min(low.y(), high.y()),
                                        max(low.x(), high.x()), max(low.y(), high.y())))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in index:
                    index[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Strips on the tracks beside each guarded wire, clipped to the regions
    #
    # A strip has the layer's width and lies on a routing track, so it keeps
    # the layer's spacing from wires on the neighbouring tracks. Along its
    # track it is cut wherever an existing shape, or a pin of a net to be
    # routed, comes within the spacing rule.
    strips = {}
    guarded_nets = set()
    for name, layer_name, rect in victims:
        layer = layers[layer_name]
        horizontal = layer.getDirection() == "HORIZONTAL"
        along = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
        across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        if along[1] - along[0] < across[1] - across[0] or along[1] - along[0] < MIN_RUN * dbu:
            continue
        centre = (across[0] + across[1]) // 2
        reach = TRACKS * layer.getPitch()
        tracks = grids[layer_name]
        first = bisect.bisect_left(tracks, centre - reach)
        last = bisect.bisect_right(tracks, centre + reach)
        for track in tracks[first:last]:
            if abs(track - centre) < layer.getPitch() // 2:
                continue
            for region in regions:
                low, high = (region[1], region[3]) if horizontal else (region[0], region[2])
                start_, end_ = (region[0], region[2]) if horizontal else (region[1], region[3])
                if not low <= track <= high:
                    continue
                a, b = max(along[0], start_), min(along[1], end_)
                if a < b:
                    strips.setdefault((layer_name, track), []).append((a, b))
                    guarded_nets.add(name)

    laid = 0
    length = 0.0
    per_layer = {name: 0 for name in GUARD_LAYERS}
    for (layer_name, track), intervals in sorted(strips.items()):
        layer = layers[layer_name]
        horizontal = layer.getDirection() == "HORIZONTAL"
        half = layer.getWidth() // 2
        spacing = layer.getSpacing()
        merged = []
        for a, b in sorted(intervals):
            if merged and a <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], b)
            else:
                merged.append([a, b])
        for a, b in merged:
            strip = (a, track - half, b, track + half) if horizontal else (track - half, a, track + half, b)
            cuts = []
            for other in index[layer_name].near(bloat(strip, WIDE_SPACING * spacing + MARGIN)):
                wide = min(other[2] - other[0], other[3] - other[1]) >= WIDE_WIDTH * dbu
                cutter = bloat(other, (WIDE_SPACING if wide else 1) * spacing + MARGIN)
                if overlaps(cutter, strip):
                    cuts.append((cutter[0], cutter[2]) if horizontal else (cutter[1], cutter[3]))
            for pin in pins:
                if overlaps(pin, strip):
                    cuts.append((pin[0], pin[2]) if horizontal else (pin[1], pin[3]))
            pieces = [(a, b)]
            for c0, c1 in cuts:
                pieces = [part for p0, p1 in pieces
                          for part in ((p0, min(p1, c0)), (max(p0, c1), p1)) if part[1] > part[0]]
            for p0, p1 in pieces:
                if p1 - p0 < SMALLEST * dbu:
                    continue
                box = (p0, track - half, p1, track + half) if horizontal else (track - half, p0, track + half, p1)
                obstruction = odb.dbObstruction_create(block, layer, *box)
                odb.dbBoolProperty_create(obstruction, PROPERTY, True)
                laid += 1
                per_layer[layer_name] += 1
                length += (p1 - p0) / dbu

    lines = [
        f"nets to route: {len(to_route)} in {len(regions)} regions",
        f"port-path nets: {len(ports)}, clock nets: {len(clocks)}, guarded: {len(guarded_names)}",
        f"guarded wire shapes near the regions: {len(victims)} on {len(guarded_nets)} nets",
        f"obstructions laid: {laid} ({', '.join(f'{k} {v}' for k, v in per_layer.items())}), {length:.1f} um of track",
        "guarded nets: " + " ".join(sorted(guarded_nets)),
    ]
    return lines, laid


def remove(block):
    removed = 0
    for obstruction in list(block.getObstructions()):
        prop = odb.dbBoolProperty_find(obstruction, PROPERTY)
        if prop is None:
            fail("an obstruction without the grade_guard property is in the database")
        odb.dbObstruction_destroy(obstruction)
        removed += 1
    if len(block.getObstructions()) != 0:
        fail("obstructions remain after removal")
    return [f"obstructions removed: {removed}"], removed


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("add", "remove"):
        fail("usage: grade_guard.py add|remove IN.odb OUT.odb REPORT")
    action, source, target, report_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if action == "add":
        lines, count = add(block, db.getTech(), report_path)
        if count == 0:
            fail("no obstruction was laid")
    else:
        lines, count = remove(block)
        if count == 0:
            fail("no guard obstruction was found to remove")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:4]:
        print(f"grade_guard: {line}")
    odb.write_db(db, target)


main()
