# rdoq: remove the kept wires that meet a pin away from its access points, before the fix stage's detailed route
#
# Runs in OpenROAD's Python (openroad -python) between flow/route_fix.tcl and flow/route_fix_route.tcl.
# The detailed router takes a pin that a kept wire meets inside a routing window (a via or a path's end on one of
# the pin's shapes) only together with an access point of that pin inside the same window, and stops otherwise
# (DRT-1231). The scan-enable pin of a scan register has an M1 and an M2 shape about 1 um long; the route stage
# left an M2 path ending on the M2 shape 1 um from the pin's access points, and the first pass of the incremental
# route stopped there in trial r33 and again in the first attempt of run r34, with the access points computed in
# the route session and stored from the repair session alike. This script removes the wires of every net that
# meets one of its pins at a point that is not one of that pin's access points (those that flow/route_fix.tcl
# stored in the database), so that the router routes those nets again from their global routes.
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
    path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
    point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    via_ops = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)

    checked_nets = 0
    pin_contacts = 0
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
        # Where the wire meets a pin: each vertex of a path on its layer, and each via on both of its layers
        contacts = []
        decoder.begin(wire)
        layer = None
        last = None
        op = decoder.next()
        while op != odb.dbWireDecoder.END_DECODE:
            if op in path_ops:
                layer = decoder.getLayer().getName()
            elif op in point_ops:
                last = decoder.getPoint()
                contacts.append((layer, last[0], last[1]))
            elif op in via_ops:
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if last is None:
                    raise SystemExit(f"route_fix_wires: a via without a point on net {net.getName()}")
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                contacts.append((bottom, last[0], last[1]))
                contacts.append((top, last[0], last[1]))
                layer = top if layer == bottom else bottom
            op = decoder.next()
        # The router takes a pin that a kept wire meets in a routing window only with an access point of that pin
        # in the same window, so each contact on a pin must lie on one of the pin's access points (any layer)
        bad = False
        for contact in set(contacts):
            name, x, y = contact
            for shape_layer, rect, iterm in shapes:
                if shape_layer != name or not rect.intersects(odb.Point(x, y)):
                    continue
                pin_contacts += 1
                inst = iterm.getInst()
                ix, iy = inst.getLocation()
                points = {(ix + ap.getPoint()[0], iy + ap.getPoint()[1]) for ap in catalogue.points(inst, iterm)}
                if (x, y) in points:
                    at_access += 1
                else:
                    bad = True
        if bad:
            flagged.append(net)

    names = sorted(net.getName() for net in flagged)
    for net in flagged:
        odb.dbWire.destroy(net.getWire())
    odb.write_db(db, out_odb)
    with open(report, "w") as channel:
        channel.write(f"nets with wires checked: {checked_nets}\n")
        channel.write(f"wire contacts on instance pins: {pin_contacts}\n")
        channel.write(f"contacts at an access point of their pin: {at_access}\n")
        channel.write(f"nets whose wires were removed: {len(names)}\n")
        for name in names:
            channel.write(f"  {name}\n")
    print(f"route_fix_wires: {checked_nets} nets with wires, {pin_contacts} contacts on pins, {at_access} at an "
          f"access point, {len(names)} nets' wires removed")


main()
