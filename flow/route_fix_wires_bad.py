# rdoq: bad input for flow/route_fix_wires.py, and its verdict (make check-fix-wires-bad)
#
#   openroad -python -exit route_fix_wires_bad.py move IN.odb OUT.odb NETS
#       moves one register 8 database units north with its wires kept, so that the vias on its pins miss the
#       pins' access points, and lists the register's signal nets in NETS
#   python3 route_fix_wires_bad.py judge NETS BASE_REPORT REPORT
#       passes when route_fix_wires.py, beyond the nets that it removes on the unmoved block (BASE_REPORT), removed
#       the wires of at least one of the register's nets and of no other net
import sys


def move(in_odb, out_odb, nets_file):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, in_odb)
    block = db.getChip().getBlock()
    # The first scan register whose signal nets all carry wires
    for inst in block.getInsts():
        if not inst.getMaster().isSequential() or inst.findITerm("SE") is None:
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
        if nets and all(net.getWire() is not None for net in nets):
            break
    else:
        raise SystemExit("route_fix_wires_bad: no routed scan register found")
    x, y = inst.getLocation()
    inst.setLocation(x, y + 8)
    odb.write_db(db, out_odb)
    with open(nets_file, "w") as channel:
        for net in nets:
            channel.write(net.getName() + "\n")
    print(f"route_fix_wires_bad: moved {inst.getName()} 8 units north, {len(nets)} nets")


def removed_nets(report):
    with open(report) as channel:
        lines = channel.read().splitlines()
    counts = [line for line in lines if line.startswith("nets whose wires were removed: ")]
    if len(counts) != 1:
        raise SystemExit(f"route_fix_wires_bad: FAIL, {report} has no count of removed nets")
    removed = {line.strip() for line in lines if line.startswith("  ")}
    if int(counts[0].split(": ")[1]) != len(removed):
        raise SystemExit(f"route_fix_wires_bad: FAIL, the count and the list of {report} differ")
    return removed


def judge(nets_file, base_report, report):
    with open(nets_file) as channel:
        nets = {line.strip() for line in channel if line.strip()}
    base = removed_nets(base_report)
    extra = removed_nets(report) - base
    if not extra & nets:
        raise SystemExit("route_fix_wires_bad: FAIL, the moved register's wires were kept")
    strangers = sorted(extra - nets)
    if strangers:
        raise SystemExit(f"route_fix_wires_bad: FAIL, wires of other nets removed: {strangers[:5]}")
    print(f"route_fix_wires_bad: rejected as expected, {len(extra)} of the register's {len(nets)} nets removed "
          f"beyond the {len(base)} of the unmoved block")


if len(sys.argv) == 5 and sys.argv[1] == "move":
    move(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "judge":
    judge(*sys.argv[2:])
else:
    raise SystemExit("usage: route_fix_wires_bad.py move IN.odb OUT.odb NETS | judge NETS BASE_REPORT REPORT")
