import odb

# raw wire opcodes (dbWireCodec)
OPCODE_MASK = 0x1F
X = 4
Y = 5
JUNCTION = 2
RECT = 14


def trunk_nets(block, rule_name):
    rule = block.findNonDefaultRule(rule_name)
    if rule is None:
        raise RuntimeError(f"no non-default rule {rule_name}")
    return [net for net in block.getNets() if net.getNonDefaultRule() == rule and not net.isSpecial()]


def levels(trunks):
    """Tree level of each trunk net by id, counted from the net on the clock port. A tree cell's input and output
    nets differ by one, so nets of one parity never share a cell."""
    by_id = {net.getId(): net for net in trunks}
    level = {}
    pending = []
    for net in trunks:
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            level[net.getId()] = 0
            pending.append(net)
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            for output in iterm.getInst().getITerms():
                onward = output.getNet()
                if not output.isOutputSignal() or onward is None or onward.getId() not in by_id:
                    continue
                if onward.getId() in level:
                    if level[onward.getId()] != level[net.getId()] + 1:
                        raise RuntimeError(f"{onward.getName()} is reached at two tree levels")
                    continue
                level[onward.getId()] = level[net.getId()] + 1
                pending.append(onward)
    missing = [net.getName() for net in trunks if net.getId() not in level]
    if missing:
        raise RuntimeError(f"{len(missing)} trunk nets are not reached from a clock port: {' '.join(missing[:5])}")
    return level


def windows(nets, reach):
    """Pin windows of each net by id: every pin's box grown by reach."""
    found = {}
    for net in nets:
        boxes = []
        for term in list(net.getITerms()) + list(net.getBTerms()):
            box = term.getBBox()
            boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
        found[net.getId()] = boxes
    return found


def separated_windows(net, reach, gap):
    """Pin windows of one net, where two windows overlap cut back to gap apart across the midline between their
    pins, so that no opening on an access layer joins two pins."""
    pins = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                     [box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach]))
    for first in range(len(pins)):
        for second in range(first + 1, len(pins)):
            ax, ay, a = pins[first]
            bx, by, b = pins[second]
            if a[0] >= b[2] or b[0] >= a[2] or a[1] >= b[3] or b[1] >= a[3]:
                continue
            axis = 0 if abs(bx - ax) >= abs(by - ay) else 1
            low, high = (a, b) if (ax, ay)[axis] <= (bx, by)[axis] else (b, a)
            middle = ((ax, ay)[axis] + (bx, by)[axis]) // 2
            low[axis + 2] = min(low[axis + 2], middle - gap // 2)
            high[axis] = max(high[axis], middle + gap - gap // 2)
    return [tuple(box) for _, _, box in pins if box[0] < box[2] and box[1] < box[3]]


def touching(net_windows, bin_size):
    """Pairs of nets, as sorted id pairs, with a window of one touching a window of the other."""
    binned = {}
    for net_id, boxes in net_windows.items():
        for box in boxes:
            for column in range(box[0] // bin_size, box[2] // bin_size + 1):
                for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                    binned.setdefault((column, row), []).append((net_id, box))
    pairs = set()
    for entries in binned.values():
        for first, (ax0, ay0, ax1, ay1) in entries:
            for second, (bx0, by0, bx1, by1) in entries:
                if first < second and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                    pairs.add((first, second))
    return pairs


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                dx = shape.xMin() - box.xMin()
                dy = shape.yMin() - box.yMin()
                for part in via.getBoxes():
                    shapes.append((part.getTechLayer(), part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator leaves out the router's minimum-area patches. A patch is stored relative to the last
    # point, so the points are followed through the raw wire.
    layers = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            layers[decoder.getJunctionId()] = decoder.getLayer()
    if layers:
        x = y = 0
        points = {}
        index = 0
        count = wire.length()
        while index < count:
            opcode = wire.getOpcode(index) & OPCODE_MASK
            if opcode == X:
                x = wire.getData(index)
            elif opcode == Y:
                y = wire.getData(index)
            elif opcode == JUNCTION:
                x, y = points[wire.getData(index)]
            elif opcode == RECT:
                x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
                shapes.append((layers[index], x + x0, y + y0, x + x1, y + y1))
            points[index] = (x, y)
            index += 1
    return shapes


# The detailed router edits the wires of nets that it is not routing and does not check them afterwards. A
# held net has its wire detached and obstructions in its place, so the router can neither see nor move it.
def hold(block, nets, grow):
    held = []
    obstructions = []
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        for layer, x0, y0, x1, y1 in wire_shapes(wire):
            margin = grow.get(layer.getName(), 0)
            obstructions.append(odb.dbObstruction_create(block, layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin))
        wire.detach()
        held.append((net, wire))
    return held, park([net for net, wire in held]), obstructions


def release(held, parked, obstructions):
    """Attach the held wires again. Returns the nets that the router gave a wire of its own meanwhile."""
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    taken = []
    for net, wire in held:
        if net.getWire() is not None:
            taken.append(net.getName())
            odb.dbWire_destroy(net.getWire())
        wire.attach(net)
    unpark(parked)
    return taken


def rule_growth(block, rule_name, layer_names):
    """Spacing that the rule adds on each layer, by which held trunk shapes are grown."""
    rule = block.findNonDefaultRule(rule_name)
    tech = block.getTech()
    growth = {}
    for name in layer_names:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            growth[name] = max(0, layer_rule.getSpacing() - layer.getSpacing())
    return growth


def park(nets):
    """Clear the guides of nets, which the detailed router then leaves alone."""
    parked = []
    for net in nets:
        guides = [(guide.getLayer(), guide.getViaLayer(), odb.Rect(guide.getBox()), guide.isCongested(), guide.isJumper(),
                   guide.isConnectedToTerm()) for guide in net.getGuides()]
        net.clearGuides()
        parked.append((net, guides))
    return parked


def unpark(parked):
    for net, guides in parked:
        for layer, via_layer, box, congested, jumper, connected in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)


def stray_length(net, boxes, layer_names):
    """Length of the net's wire on the given layers that lies in no single one of its pin windows."""
    wire = net.getWire()
    if wire is None:
        return 0.0
    length = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia() or shape.getTechLayer().getName() not in layer_names:
                continue
            if not any(shape.xMin() >= x0 and shape.yMin() >= y0 and shape.xMax() <= x1 and shape.yMax() <= y1 for x0, y0, x1, y1 in boxes):
                length += max(shape.getDX(), shape.getDY())
    return length
