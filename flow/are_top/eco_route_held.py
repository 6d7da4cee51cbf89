# ============================================================================
# eco_route_held.py  Route of an ECO round's changed nets, every other wire held
# ============================================================================
#
# The routes that kept every other wire as ordinary wiring (eco_route.tcl;
# runs 18 to 20, 22 and 24) did not converge: the router counts those wires
# as its own, rips them up beside the changed nets and ended its first
# iteration at about ten markers for each net routed. Here each kept net is
# made special for the route, its wire's shapes copied into special wiring
# that the router can only route around, its own wire detached from it and
# its instance pins taken off it. After the route each kept net takes its
# pins and its own wire back, unchanged, and loses the special wiring, so
# that only the changed nets have new wires.
#
# A second pass (ECO_HELD_IN, ECO_HELD_MARKERS, ECO_HELD_GUIDES) reads a
# routed database and the marker report of its route: every net that a
# marker names loses its wire, a net to route without guides takes those
# of the edit session's database, and the rest is as above.
#
# Run by openroad -python. Environment: FLOW_DIR, ECO_STAGE (reads
# ECO_STAGE_edit.odb, writes ECO_STAGE.odb), ROUTE_END_ITER (optional),
# ECO_HELD_IN, ECO_HELD_MARKERS and ECO_HELD_GUIDES (optional, together),
# ECO_HELD_DRY=1
# (holds and gives back without a route, and writes nothing).
# A Tcl error, a held net that ends the route with a wire of its own, or a
# net left unrouted stops the script with a non-zero exit.

import os
import sys
import time

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
started = time.time()


def tcl(command):
    """Evaluate a Tcl command; a Tcl error raises, since evalTclString
    drops it silently."""
    design.evalTclString("set ::eco_held_code [catch {%s} ::eco_held_msg]" % command)
    if design.evalTclString("set ::eco_held_code") not in ("0", "2"):
        raise RuntimeError("Tcl error in {%s}: %s"
                           % (command[:120], design.evalTclString("set ::eco_held_msg")))
    return design.evalTclString("set ::eco_held_msg")


def say(text):
    print("eco_route_held: %s after %d min" % (text, (time.time() - started) // 60), flush=True)


# ECO_HELD_FREE_NEAR (um): a signal net that would be held is routed again
# instead where a wire of it on M2 or M3 comes within that distance of one
# of the round's own cells (every signal pin on a net to route); clock and
# dont_touch nets stay held.
# Run 26's first held pass left 1,610 markers between a new wire and a held
# one, 1,227 of them within 0.3 um of such a cell.
FREE_LAYERS = ("M2", "M3")
BIN = 2000


def near_cell_boxes(block):
    """Boxes of the round's own cells, grown by
    ECO_HELD_FREE_NEAR, in bins of BIN database units; None when unset."""
    near = os.environ.get("ECO_HELD_FREE_NEAR", "")
    if not near:
        return None
    grow = int(round(float(near) * block.getDbUnitsPerMicron()))
    # The round's own cells: the new, resized and moved ones and those
    # beside them, whose every signal pin (clock pins aside) the edit left
    # on a net to route. A cell at the far end of such a net keeps its
    # other nets' wires and is not one of them.
    cells = set()
    for inst in block.getInsts():
        pins = [iterm for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()
                and iterm.getNet().getSigType() != "CLOCK"]
        if pins and all(iterm.getNet().getWire() is None for iterm in pins):
            cells.add(inst.getId())
    bins = {}
    for inst_id in cells:
        box = odb.dbInst.getInst(block, inst_id).getBBox()
        grown = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        for i in range(grown[0] // BIN, grown[2] // BIN + 1):
            for j in range(grown[1] // BIN, grown[3] // BIN + 1):
                bins.setdefault((i, j), []).append(grown)
    if not bins:
        raise RuntimeError("ECO_HELD_FREE_NEAR: no cell has every signal pin on a net to route")
    say("%d cells with every signal pin on a net to route, grown by %s um" % (len(cells), near))
    return bins


def frees_near(net, net_shapes, bins):
    if net.getSigType() == "CLOCK" or net.isDoNotTouch():
        return False
    for item in net_shapes:
        if len(item) == 3 or item[0].getName() not in FREE_LAYERS:
            continue
        _, x0, y0, x1, y1 = item
        for i in range(x0 // BIN, x1 // BIN + 1):
            for j in range(y0 // BIN, y1 // BIN + 1):
                for a0, b0, a1, b1 in bins.get((i, j), ()):
                    if x1 > a0 and x0 < a1 and y1 > b0 and y0 < b1:
                        return True
    return False


def main():
    # No timing is loaded, which leaves the router the memory.
    tcl("set ::flow_corners {SS}")
    tcl("source $::env(FLOW_DIR)/are_top/late_setup.tcl")
    build_dir = tcl("set ::build_dir")
    report_dir = tcl("set ::report_dir")
    stage = os.environ["ECO_STAGE"]
    markers = os.environ.get("ECO_HELD_MARKERS", "")
    source = os.environ.get("ECO_HELD_IN", "")
    if bool(markers) != bool(source):
        raise RuntimeError("ECO_HELD_IN and ECO_HELD_MARKERS go together")
    tcl("read_db %s" % (source or "%s/%s_edit.odb" % (build_dir, stage)))
    block = design.getBlock()

    if markers:
        names = set()
        with open(markers) as handle:
            for line in handle:
                if line.strip().startswith("srcs:"):
                    # names are written as the database holds them, escapes
                    # and all
                    names.update(token[4:] for token in line.split() if token.startswith("net:"))
        if not names:
            # a clean first route: its database passes on unchanged
            say("%s names no net" % os.path.basename(markers))
            tcl("write_db %s/%s.odb" % (build_dir, stage))
            return
        cleared = 0
        for name in sorted(names):
            net = block.findNet(name)
            if net is None:
                raise RuntimeError("no net %s in the database" % name)
            if not net.isSpecial() and net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
                cleared += 1
        say("%d nets named by %s's markers lose their wires" % (cleared, os.path.basename(markers)))

    # A pin that the router found without access point in an earlier round
    # (DRT-1231) loses its net's wires too.
    reroute = "%s/%s.reroute" % (build_dir, stage)
    if os.path.exists(reroute):
        with open(reroute) as handle:
            for pin_name in handle.read().split():
                iterm = block.findITerm(pin_name)
                if iterm is None:
                    raise RuntimeError("cannot find pin %s" % pin_name)
                wire = iterm.getNet().getWire()
                if wire is not None:
                    odb.dbWire.destroy(wire)

    # Every routed signal net is held: its shapes become special wiring and
    # its wire is detached. Nets without a wire and with two pins or more are
    # the ones to route; they keep the guides of the edit session.
    held = []
    shapes = 0
    to_route = 0
    freed = 0
    near_boxes = near_cell_boxes(block)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr = odb.dbWirePathItr()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                to_route += 1
            continue
        net_shapes = []
        path_itr.begin(wire)
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        raise RuntimeError("net %s has a via that is not the kit's" % net.getName())
                    x, y = shape.getViaXY()
                    net_shapes.append((via, x, y))
                else:
                    net_shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                       shape.xMax(), shape.yMax()))
        if near_boxes is not None and frees_near(net, net_shapes, near_boxes):
            if not len(net.getGuides()):
                raise RuntimeError("net %s to free has no guides" % net.getName())
            odb.dbWire.destroy(wire)
            freed += 1
            to_route += 1
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in net_shapes:
            if len(item) == 3:
                odb.dbSBox.create(swire, item[0], item[1], item[2], "NONE")
            else:
                odb.dbSBox.create(swire, item[0], item[1], item[2], item[3], item[4], "NONE")
            shapes += 1
        wire.detach()
        net.clearGuides()
        net.setSpecial()
        # The net's instance pins are taken off it for the route, and their
        # shapes stay obstructions: run 25's first route, with them on the
        # special net, routed for 67 minutes and then stopped in writing pin
        # access back (DRT-0300), and a route of 40 swapped cells on the
        # partition's database crashed there (dbITerm::setAccessPoint).
        # A dont_touch net (the clock and reset feeds, the link nets) lets
        # no pin off it, so the mark is lifted for the route and put back.
        dont_touch = net.isDoNotTouch()
        if dont_touch:
            net.setDoNotTouch(False)
        iterms = list(net.getITerms())
        for iterm in iterms:
            inst = iterm.getInst()
            if inst.isDoNotTouch():
                inst.setDoNotTouch(False)
                iterm.disconnect()
                inst.setDoNotTouch(True)
            else:
                iterm.disconnect()
        held.append((net, wire, iterms, dont_touch))
    if not held or not to_route:
        raise RuntimeError("%d nets held and %d to route" % (len(held), to_route))
    if near_boxes is not None:
        say("%d held nets freed for crossing a cell of a net to route" % freed)
    say("%d nets held as %d special shapes, %d nets to route" % (len(held), shapes, to_route))

    if markers:
        # A net to route that has no guides takes its guides from the edit
        # session's database (ECO_HELD_GUIDES), whose incremental global
        # route gave every net guides among every other net's. A global
        # route among the held wires, tried first in run 26, gave 798 such
        # nets guides that the router's first iteration met with 43,794
        # markers (1,105 nets), where the first pass, on the edit session's
        # guides, had 22,348 for 2,198 nets.
        guide_source = os.environ.get("ECO_HELD_GUIDES", "")
        if not guide_source:
            raise RuntimeError("ECO_HELD_MARKERS wants ECO_HELD_GUIDES")
        guide_db = odb.dbDatabase.create()
        odb.read_db(guide_db, guide_source)
        guide_block = guide_db.getChip().getBlock()
        db_tech = block.getDb().getTech()
        given = 0
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is not None or len(net.getGuides()):
                continue
            if len(net.getITerms()) + len(net.getBTerms()) < 2:
                continue
            source_net = guide_block.findNet(net.getName())
            if source_net is None or not len(source_net.getGuides()):
                raise RuntimeError("net %s has no guides in %s" % (net.getName(), guide_source))
            for guide in source_net.getGuides():
                via_layer = guide.getViaLayer()
                odb.dbGuide.create(net, db_tech.findLayer(guide.getLayer().getName()),
                                   db_tech.findLayer(via_layer.getName()) if via_layer else None,
                                   guide.getBox(), guide.isCongested())
            given += 1
        odb.dbDatabase.destroy(guide_db)
        say("%d nets take their guides from %s" % (given, os.path.basename(guide_source)))

    tcl("set_routing_layers -signal $::min_routing_layer-$::max_routing_layer"
        " -clock $::min_clock_layer-$::max_routing_layer")
    end_iter = os.environ.get("ROUTE_END_ITER", "")
    end_iter_args = "-droute_end_iter %s" % end_iter if end_iter else ""
    dry = os.environ.get("ECO_HELD_DRY", "") == "1"
    if dry:
        say("dry run: no route")
    else:
        tcl("detailed_route %s -output_drc %s/%s_drc.rpt -verbose 1" % (end_iter_args, report_dir, stage))
        say("detailed route done")

    # Each held net takes its own wire back.
    for net, wire, iterms, dont_touch in held:
        if net.getWire() is not None:
            raise RuntimeError("held net %s came out of the route with a wire" % net.getName())
        net.destroySWires()
        net.clearSpecial()
        for iterm in iterms:
            inst = iterm.getInst()
            if inst.isDoNotTouch():
                inst.setDoNotTouch(False)
                iterm.connect(net)
                inst.setDoNotTouch(True)
            else:
                iterm.connect(net)
        if dont_touch:
            net.setDoNotTouch(True)
        wire.attach(net)
    say("%d held nets have their wires back" % len(held))

    if dry:
        return
    if tcl("design_is_routed") != "1":
        raise RuntimeError("nets are left unrouted")
    tcl("write_db %s/%s.odb" % (build_dir, stage))
    say("written")


try:
    main()
except Exception as error:  # any failure ends the run with a non-zero exit
    print("eco_route_held: ERROR: %s" % error, flush=True)
    sys.exit(1)
sys.exit(0)
