# rdoq: remove the kept wires that end on a pin away from its access point, before the repair's detailed route
#
# Runs in OpenROAD's Python (openroad -python) between flow/route_fix.tcl and flow/route_fix_route.tcl.
# The detailed router starts a kept wire from the via that it finds on a pin and looks for that pin's access points
# in the same routing window. In trial r33 it computed the access points again after the repair had placed its
# buffers, found none for one untouched register's scan-enable pin in the window of the pin's kept via, and stopped
# (DRT-1231). The repair session now computes the access points once, after placement, and stores them in the
# database; the route reads them back (-no_pin_access). This script removes the wires of every net with a via on a
# pin that is not at one of that pin's access points, so that each kept wire meets a stored point and the
# router routes the rest from the global routes.
#
# Usage: openroad -python -exit route_fix_wires.py IN.odb OUT.odb REPORT
import ctypes
import sys

import odb


# Every access point of an instance's pin: the points that the router computed for the pin in the instance's class
# The Python binding returns a master pin's table (one list of points for each class of instance, indexed by the
# instance's pin access index) and an instance terminal's map as bare C++ objects. The table is a
# std::vector<std::vector<dbAccessPoint *>>, read here in place with ctypes as three pointers (begin, end,
# capacity) for each vector, and each element is matched to the block's access points by address.
class Catalogue:
    def __init__(self, block):
        self.known = {int(ap.this): ap for ap in block.getAccessPoints()}
        self.tables = {}

    @staticmethod
    def vector(address, size):
        begin, end = (ctypes.c_uint64 * 2).from_address(address)
        if (end - begin) % size:
            raise SystemExit("route_fix_wires: a vector's length is not a whole number of elements")
        return begin, (end - begin) // size

    def table(self, mpin):
        key = int(mpin.this)
        if key not in self.tables:
            raw = mpin.getPinAccess()
            begin, count = self.vector(int(raw), 24)
            rows = []
            for index in range(count):
                row_begin, length = self.vector(begin + 24 * index, 8)
                addresses = list((ctypes.c_uint64 * length).from_address(row_begin)) if length else []
                missing = [address for address in addresses if address not in self.known]
                if missing:
                    raise SystemExit(f"route_fix_wires: {len(missing)} access points of {mpin.getMTerm().getName()} "
                                     "are not among the block's")
                rows.append([self.known[address] for address in addresses])
            self.tables[key] = (raw, rows)
        return self.tables[key][1]

    def points(self, inst, iterm):
        found = []
        index = inst.getPinAccessIdx()
        for mpin in iterm.getMTerm().getMPins():
            rows = self.table(mpin)
            if index < len(rows):
                found.extend(rows[index])
        # The preferred points are among them
        for ap in iterm.getPrefAccessPoints():
            if ap not in found and all(int(ap.this) != int(other.this) for other in found):
                raise SystemExit(f"route_fix_wires: a preferred access point of {inst.getName()}/"
                                 f"{iterm.getMTerm().getName()} is not in its class's table")
        return found


# The placed outline of a master's box: each orientation of the rows, about the instance's lower left corner
# (the transform's binding in this Python takes no rectangle)
def placed(inst, box):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"route_fix_wires: orientation {orient} of {inst.getName()} is not handled")
    return odb.Rect(x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: route_fix_wires.py IN.odb OUT.odb REPORT")
    in_odb, out_odb, report = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, in_odb)
    block = db.getChip().getBlock()
    if len(block.getAccessPoints()) == 0:
        raise SystemExit("route_fix_wires: the database holds no access points; run pin_access first")

    catalogue = Catalogue(block)
    decoder = odb.dbWireDecoder()
    point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    via_ops = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)

    checked_nets = 0
    pin_vias = 0
    at_access = 0
    flagged = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        checked_nets += 1
        # Pin shapes of this net's instance terminals, on their layers, in block coordinates
        shapes = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    shapes.append((layer.getName(), placed(inst, box), iterm))
        if not shapes:
            continue
        bad = False
        decoder.begin(wire)
        last = None
        op = decoder.next()
        while op != odb.dbWireDecoder.END_DECODE:
            if op in point_ops:
                last = decoder.getPoint()
            elif op in via_ops:
                if op == odb.dbWireDecoder.TECH_VIA:
                    bottom = decoder.getTechVia().getBottomLayer()
                else:
                    bottom = decoder.getVia().getBottomLayer()
                if last is None:
                    raise SystemExit(f"route_fix_wires: a via without a point on net {net.getName()}")
                x, y = last[0], last[1]
                for layer, rect, iterm in shapes:
                    if layer != bottom.getName() or not rect.intersects(odb.Point(x, y)):
                        continue
                    pin_vias += 1
                    inst = iterm.getInst()
                    ix, iy = inst.getLocation()
                    points = [(ix + ap.getPoint()[0], iy + ap.getPoint()[1])
                              for ap in catalogue.points(inst, iterm) if ap.getLayer().getName() == layer]
                    if (x, y) in points:
                        at_access += 1
                    else:
                        bad = True
            op = decoder.next()
        if bad:
            flagged.append(net)

    names = sorted(net.getName() for net in flagged)
    for net in flagged:
        odb.dbWire.destroy(net.getWire())
    odb.write_db(db, out_odb)
    with open(report, "w") as channel:
        channel.write(f"nets with wires checked: {checked_nets}\n")
        channel.write(f"vias on instance pins: {pin_vias}\n")
        channel.write(f"vias at an access point of their pin: {at_access}\n")
        channel.write(f"nets whose wires were removed: {len(names)}\n")
        for name in names:
            channel.write(f"  {name}\n")
    print(f"route_fix_wires: {checked_nets} nets with wires, {pin_vias} vias on pins, {at_access} at an "
          f"access point, {len(names)} nets' wires removed")


main()
