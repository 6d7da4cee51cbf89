# ============================================================================
# grid_patch.py  Supply stacks at the dead ends of the partition's rails
# ============================================================================
#
# The core grid's M5 stripes stop at each macro's halo, so the M1/M2 rails
# beside a macro and in the rows just above its halo are fed only from one
# side, through up to 10 um of 18 nm rail. Where the clock tree put its
# BUFx12f root and delay buffers at such a dead end, the sign-off IR check
# of run 35 read 6.87 mV on VSS and 4.31 mV on VDD against the partition's
# 0.6% (3.78 mV). This stage adds, beside each such spot, the grid's own
# stack (the core grid's block vias from M2 to M5 and its M3 pad) and an
# M5 stub up or down to the nearest M6 strap of the same supply, at the
# nearest place where the stack, the stub and their spacing touch no
# signal wire, cell shape above M1 or other supply shape. It runs on the
# size-up round's placed database, before every net is routed again, so
# that only cells' shapes stand in the way; no cell moves.
#
# openroad -python -exit grid_patch.py, with BUILD_DIR, PATCH_IN and
# PATCH_OUT (database names without .odb). With PATCH_WIRES=drop every
# signal wire is dropped first, for a route of every net that follows.

import os
import sys
import odb

build_dir = os.environ["BUILD_DIR"]
db_in = os.path.join(build_dir, os.environ["PATCH_IN"] + ".odb")
db_out = os.path.join(build_dir, os.environ["PATCH_OUT"] + ".odb")

# The spots over 3.0 mV in run 35's sign-off IR check (supply, x, y of the
# cell's supply pin in um), one a cluster; each stack goes within
# SEARCH_UM of it along the same rail.
TARGETS = [
    ("VSS", 95.36, 58.86),   # clkbuf_1_1__f_clk and delaybuf_10_clk, 6.87 mV
    ("VDD", 127.87, 61.83),  # delaybuf_18_clk, 4.31 mV
    ("VDD", 132.03, 61.83),  # delaybuf_19/20_clk, 4.02 mV
    ("VDD", 123.66, 61.83),  # delaybuf_17_clk side of the same rail
    ("VDD", 11.74, 58.05),   # macro_clock_delay_1, 4.11 mV
    ("VDD", 123.66, 34.29),  # place4417, 4.04 mV
    ("VDD", 136.70, 58.05),  # macro_clock_delay_4, 3.69 mV
    ("VDD", 95.36, 58.59),   # delaybuf_9_clk, 3.53 mV
    ("VSS", 53.38, 57.78),   # macro_clock_delay_2, 3.16 mV
]
SEARCH_UM = 4.0
STEP_UM = 0.036

# clearance to any other shape, by layer (um): the spacing and end-of-line
# rules of M2 and M3 (0.018 to 0.025), and
# the wide-metal spacing of M4 and up (0.072)
CLEAR = {"M2": 0.025, "M3": 0.025, "M4": 0.08, "M5": 0.08, "M6": 0.08}

db = odb.dbDatabase.create()
db = odb.read_db(db, db_in)
if db is None:
    sys.exit("grid_patch: cannot read " + db_in)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(v):
    return int(round(v * dbu))


def find_via(name):
    for via in block.getVias():
        if via.getName() == name:
            return via
    sys.exit("grid_patch: the grid has no via " + name)


VIA23 = find_via("VIA23_1_3_36_36")
VIA34 = find_via("VIA34_1_2_58_52")
VIA45 = find_via("VIA45_1_2_58_58")
VIA56 = find_via("via5_6_120_288_1_2_58_322")
M3 = tech.findLayer("M3")
M5 = tech.findLayer("M5")

# every shape that a new one must keep clear of, by layer: signal wires,
# instance obstructions and pins above M1, and both supplies' special wires
# (the same supply's own rail and strap are allowed to touch)
obstacles = {name: [] for name in CLEAR}
own = {"VDD": {name: [] for name in CLEAR}, "VSS": {name: [] for name in CLEAR}}


# only shapes near a target matter: SEARCH_UM along the rail, and up to
# one strap pitch across it
WINDOWS = [(um(tx - SEARCH_UM - 1), um(ty - 7), um(tx + SEARCH_UM + 1), um(ty + 7))
           for _, tx, ty in TARGETS]


def add_box(store, layer, x0, y0, x1, y1):
    if layer is None or layer.getName() not in store:
        return
    for w in WINDOWS:
        if x0 < w[2] and w[0] < x1 and y0 < w[3] and w[1] < y1:
            store[layer.getName()].append((x0, y0, x1, y1))
            return


VIA_BOXES = {}


def add_via(store, via, shape, sbox):
    """A via's metal boxes, each on its own layer. A signal via's shape
    gives its bounding box and a special via's box its origin."""
    key = (via.getName(), type(via).__name__)
    if key not in VIA_BOXES:
        boxes = []
        for b in via.getBoxes():
            layer = b.getTechLayer()
            if layer is not None and layer.getName() in CLEAR:
                boxes.append((layer, b.xMin(), b.yMin(), b.xMax(), b.yMax()))
        VIA_BOXES[key] = boxes
    boxes = VIA_BOXES[key]
    if sbox is not None:
        ox, oy = sbox.getViaXY()
    else:
        # the via's origin from its shape: the union of its boxes sits at it
        ux0 = min(b[1] for b in boxes) if boxes else 0
        uy0 = min(b[2] for b in boxes) if boxes else 0
        ox, oy = shape.xMin() - ux0, shape.yMin() - uy0
    for layer, x0, y0, x1, y1 in boxes:
        add_box(store, layer, ox + x0, oy + y0, ox + x1, oy + y1)


if os.environ.get("PATCH_WIRES", "keep") == "drop":
    dropped = 0
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            dropped += 1
    print("grid_patch: %d nets lose their wires" % dropped)

for net in block.getNets():
    if net.isSpecial():
        name = net.getName()
        for sw in net.getSWires():
            for box in sw.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    add_via(obstacles, via, None, box)
                    if name in own:
                        add_via(own[name], via, None, box)
                else:
                    add_box(obstacles, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if name in own:
                        add_box(own[name], box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        continue
    wire = net.getWire()
    if wire is None:
        continue
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    while it.getNextPath(path):
        shape = odb.dbWirePathShape()
        while it.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                cx = (s.xMin() + s.xMax()) // 2
                cy = (s.yMin() + s.yMax()) // 2
                add_via(obstacles, via, s, None)
            else:
                add_box(obstacles, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax())

# Instances: the shapes of masters above M1 (some cells' M2 pins and
# obstructions, the register file's M2 to M4)
upper = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in upper:
        shapes = []
        for obs in master.getObstructions():
            if obs.getTechLayer() is not None and obs.getTechLayer().getName() in CLEAR:
                shapes.append((obs.getTechLayer(), (obs.xMin(), obs.yMin(), obs.xMax(), obs.yMax())))
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for geo in mpin.getGeometry():
                    if geo.getTechLayer() is not None and geo.getTechLayer().getName() in CLEAR:
                        shapes.append((geo.getTechLayer(), (geo.xMin(), geo.yMin(), geo.xMax(), geo.yMax())))
        upper[name] = shapes
    if upper[name]:
        transform = inst.getTransform()
        for layer, rect in upper[name]:
            p0 = odb.Point(rect[0], rect[1])
            p1 = odb.Point(rect[2], rect[3])
            transform.apply(p0)
            transform.apply(p1)
            add_box(obstacles, layer, min(p0.x(), p1.x()), min(p0.y(), p1.y()),
                    max(p0.x(), p1.x()), max(p0.y(), p1.y()))
print("grid_patch: masters with shapes above M1: %s"
      % ", ".join(sorted(n for n, l in upper.items() if l)))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clear(layer, box, supply):
    """True when box, grown by the layer's clearance, meets no shape but
    those of the same supply that already overlap the box itself."""
    c = um(CLEAR[layer])
    grown = (box[0] - c, box[1] - c, box[2] + c, box[3] + c)
    for other in obstacles[layer]:
        if overlaps(grown, other):
            if other in own[supply][layer] and overlaps(box, other):
                continue
            return False
    return True


def via_boxes(via, x, y):
    """The via's metal boxes by layer name, at (x, y)."""
    out = []
    for b in via.getBoxes():
        layer = b.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        out.append((layer.getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())))
    return out


def rail_at(supply, x, y):
    for box in own[supply]["M2"]:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3] and (box[3] - box[1]) < um(0.03):
            return box
    return None


straps = {}
for supply in ("VDD", "VSS"):
    straps[supply] = sorted({(b[1] + b[3]) // 2 for b in own[supply]["M6"]
                             if (b[2] - b[0]) > um(100) and (b[3] - b[1]) == um(0.288)})
    if not straps[supply]:
        sys.exit("grid_patch: no M6 strap of " + supply)

net_swire = {}
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    net_swire[supply] = net.getSWires()[0]

added = 0
for supply, tx, ty in TARGETS:
    rail = rail_at(supply, um(tx), um(ty))
    if rail is None:
        sys.exit("grid_patch: no %s rail at %.3f %.3f" % (supply, tx, ty))
    y = (rail[1] + rail[3]) // 2
    strap_y = min(straps[supply], key=lambda s: abs(s - y))
    half_m5 = um(0.06)
    choice = None
    blocked = {}
    steps = int(SEARCH_UM / STEP_UM)
    for k in range(0, 2 * steps + 1):
        dx = ((k + 1) // 2) * (1 if k % 2 else -1) * um(STEP_UM)
        x = um(tx) + dx
        if not (rail[0] + um(0.1) <= x <= rail[2] - um(0.1)):
            continue
        shapes = []
        for via in (VIA23, VIA34, VIA45):
            shapes += via_boxes(via, x, y)
        shapes += via_boxes(VIA56, x, strap_y)
        shapes.append(("M3", (x - um(0.045), y - um(0.017), x + um(0.045), y + um(0.017))))
        stub = (x - half_m5, min(y - um(0.023), strap_y - um(0.144)),
                x + half_m5, max(y + um(0.023), strap_y + um(0.144)))
        shapes.append(("M5", stub))
        ok = True
        for layer, box in shapes:
            if not clear(layer, box, supply):
                ok = False
                blocked[layer] = blocked.get(layer, 0) + 1
                break
        if ok:
            choice = (x, stub)
            break
    if choice is None:
        print("grid_patch: no room for a stack on %s at %.3f %.3f (first blocked on %s)"
              % (supply, tx, ty, blocked))
        continue
    x, stub = choice
    sw = net_swire[supply]
    odb.dbSBox_create(sw, VIA23, x, y, "STRIPE")
    odb.dbSBox_create(sw, VIA34, x, y, "STRIPE")
    odb.dbSBox_create(sw, M3, x - um(0.045), y - um(0.017), x + um(0.045), y + um(0.017), "DRCFILL")
    odb.dbSBox_create(sw, VIA45, x, y, "STRIPE")
    odb.dbSBox_create(sw, M5, stub[0], stub[1], stub[2], stub[3], "STRIPE")
    odb.dbSBox_create(sw, VIA56, x, strap_y, "STRIPE")
    # later stacks keep clear of this one too
    for layer, box in (via_boxes(VIA23, x, y) + via_boxes(VIA34, x, y) + via_boxes(VIA45, x, y)
                       + via_boxes(VIA56, x, strap_y) + [("M5", stub)]):
        obstacles[layer].append(box)
        own[supply][layer].append(box)
    added += 1
    print("grid_patch: %s stack at %.3f %.3f, M5 stub to the strap at %.3f (target %.2f %.2f)"
          % (supply, x / dbu, y / dbu, strap_y / dbu, tx, ty))

print("grid_patch: %d of %d stacks added" % (added, len(TARGETS)))
if added != len(TARGETS):
    sys.exit("grid_patch: %d spots have no stack" % (len(TARGETS) - added))
odb.write_db(db, db_out)
