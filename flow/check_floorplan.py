#!/usr/bin/env python3
"""Floorplan and scan targets of a placed rdoq"""

import argparse
import pathlib
import re
import sys

WEST_STRIP = 15.0
MARGIN = 1.08
MIN_GAP = 14.0
TARGET_UTILIZATION = 54.0
WEST_PORTS = r"^(md_|csr_|inst_id|scan_|clk$|rst_n$|reg_clk$|reg_rst_n$)"
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True, help="the flow's config.mk")
parser.add_argument("--outline", help="outline.mk written by flow/outline.py")
parser.add_argument("--logs", help="the flow's log folder, for its utilization figure")
parser.add_argument("--utilization", type=float, help="starting utilization in percent, in place of the logs")
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
args = parser.parse_args()

failures = []


def check(ok, what):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {what}", flush=True)
    if not ok:
        failures.append(what)


# Read the DEF
print(f"check_floorplan: reading {args.def_file}", flush=True)
text = pathlib.Path(args.def_file).read_text()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    components[name] = {
        "master": master,
        "status": place.group(1) if place else "UNPLACED",
        "x": int(place.group(2)) / scale if place else None,
        "y": int(place.group(3)) / scale if place else None,
        "orient": place.group(4) if place else None,
    }

pins = {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.S | re.M):
    name, net, rest = match.groups()
    layers = re.findall(r"\+ LAYER (\S+)", rest)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
    pins[name] = {
        "net": net,
        "layers": layers,
        "x": int(place.group(2)) / scale if place else None,
        "y": int(place.group(3)) / scale if place else None,
        "special": "+ SPECIAL" in rest,
    }

nets = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
    name, rest = match.groups()
    nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)

rows = []
for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
    x, y, count, step = (int(value) for value in match.groups())
    rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + 0.27))

blockages = [tuple(int(value) / scale for value in match.groups())
             for match in re.finditer(r"PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section("BLOCKAGES"))]

# Read the flow's settings
settings = {}
for line in pathlib.Path(args.config).read_text().splitlines():
    match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
    if match:
        settings[match.group(1)] = match.group(2).strip()

core = [die[0] + MARGIN, die[1] + MARGIN, die[2] - MARGIN, die[3] - MARGIN]
if args.outline:
    outline = pathlib.Path(args.outline).read_text()
    core = [float(value) for value in re.search(r"CORE_AREA = (\S+) (\S+) (\S+) (\S+)", outline).groups()]
print(f"check_floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core}", flush=True)

# Read the cells' sizes and pin directions
sizes = {}
directions = {}
for lef in pathlib.Path(args.platform, "lef").glob("*.lef"):
    master = None
    pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and master and pin:
            directions[(master, pin)] = words[1]


def box(name):
    part = components[name]
    width, height = sizes[part["master"]]
    if part["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return part["x"], part["y"], part["x"] + width, part["y"] + height


def near(a, b, tolerance=0.1):
    return abs(a - b) <= tolerance


# Utilization at the start of placement
utilization = args.utilization
if utilization is None and args.logs:
    log = pathlib.Path(args.logs, "2_2_floorplan_macro.log")
    found = re.findall(r"Design area (\S+) um\^2", log.read_text()) if log.is_file() else []
    if found:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100 * float(found[-1]) / core_area
check(utilization is not None and abs(utilization - TARGET_UTILIZATION) <= 1.0,
      f"starting utilization {utilization if utilization is None else round(utilization, 2)}%,"
      f" target {TARGET_UTILIZATION} +-1")
check(near((core[2] - core[0]) / (core[3] - core[1]), 1.5, 0.01),
      f"core aspect {(core[2] - core[0]) / (core[3] - core[1]):.3f}, target 1.5 with the long edges north and south")

# Stores in two columns, rate tables between them
stores = {}
tables = {}
for name, part in components.items():
    match = re.match(r"u_store(\d)\.", name) if part["master"] == "fakeram7_64x256" else None
    if match:
        stores[int(match.group(1))] = name
    match = re.match(r"u_rt(\d)\.", name) if part["master"] == "fakeregfile_128x64" else None
    if match:
        tables[int(match.group(1))] = name
check(sorted(stores) == list(range(6)), f"stores found: {sorted(stores)}")
check(sorted(tables) == [0, 1], f"rate tables found: {sorted(tables)}")
if sorted(stores) == list(range(6)):
    for index in range(6):
        name = stores[index]
        part = components[name]
        west = index < 3
        check(part["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({part['status']})")
        check(part["orient"] == ("FN" if west else "N"),
              f"{name} orientation {part['orient']}, pins facing {'east' if west else 'west'}")
        lx, ly, ux, uy = box(name)
        if west:
            check(near(lx, core[0] + WEST_STRIP), f"{name} against the {WEST_STRIP} um west strip (x {lx:.3f})")
        else:
            check(near(ux, core[2]), f"{name} flush with the east edge (x {ux:.3f})")
    for column in ([0, 1, 2], [3, 4, 5]):
        boxes = [box(stores[index]) for index in column]
        check(boxes[0][1] < boxes[1][1] < boxes[2][1], f"stores {column} stacked south to north")
        check(near(boxes[0][1], core[1]) and near(boxes[2][3], core[3]),
              f"stores {column} span the core from south to north")
        for lower, upper in zip(boxes, boxes[1:]):
            gap = upper[1] - lower[3]
            if gap >= MIN_GAP:
                continue
            covered = any(block[0] <= lower[0] and block[2] >= lower[2] and block[1] <= lower[3] + 0.01
                          and block[3] >= upper[1] - 0.01 for block in blockages)
            check(covered, f"placement blockage over the {gap:.2f} um gap at y {lower[3]:.2f}")
    if sorted(tables) == [0, 1]:
        west_edge = box(stores[0])[2]
        east_edge = box(stores[3])[0]
        for name in tables.values():
            lx, ly, ux, uy = box(name)
            check(west_edge < lx and ux < east_edge, f"{name} in the central band (x {lx:.3f} to {ux:.3f})")

# Keep-outs: no row under a macro or its halo
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
check(halo_x > 0 and halo_y > 0, f"macro halos {halo_x} x {halo_y} um in the flow settings")
intruding = []
for name in list(stores.values()) + list(tables.values()):
    lx, ly, ux, uy = box(name)
    for row in rows:
        if row[0] < ux + halo_x - 0.01 and lx - halo_x + 0.01 < row[2] and row[1] < uy + halo_y - 0.01 \
                and ly - halo_y + 0.01 < row[3]:
            intruding.append(name)
            break
check(not intruding, f"rows keep out of every macro and its halo {sorted(set(intruding))}")

# Pin sides and chained pairs
west = [name for name in pins if re.match(WEST_PORTS, name) and not pins[name]["special"]]
check(bool(west) and all(near(pins[name]["x"], die[0], 0.5) for name in west),
      f"{len(west)} mode-decision, register, scan, clock and reset pins on the west edge")
check(all(set(pins[name]["layers"]) <= {"M4", "M6"} for name in west), "west pins on M4 and M6")
if "clk" in pins:
    check(near(pins["clk"]["y"], (die[1] + die[3]) / 2, 1.0), f"clk at the middle of the west edge (y {pins['clk']['y']})")
pairs = 0
bad_pairs = []
for name, pin in pins.items():
    match = re.match(r"^(job|lvl)_([ns])_(.*)$", name)
    if not match:
        continue
    bus, side, rest = match.groups()
    wanted = die[3] if side == "n" else die[1]
    if not near(pin["y"], wanted, 0.5) or pin["layers"] != ["M5"]:
        bad_pairs.append(name)
    if side == "s":
        twin = pins.get(f"{bus}_n_{rest}")
        pairs += 1
        if not twin or twin["x"] != pin["x"] or twin["layers"] != pin["layers"]:
            bad_pairs.append(name)
check(pairs == 430 and not bad_pairs,
      f"{pairs} chained pairs on M5, north twin above south at one x {bad_pairs[:5]}")
others = [name for name in pins if not pins[name]["special"] and name not in west and not re.match(r"^(job|lvl)_", name)]
check(not others, f"every signal pin in a group {others[:5]}")

# Routing layers
layer_number = lambda name: int(name[1:]) if re.match(r"^M\d$", name) else 99
check(layer_number(settings.get("MAX_ROUTING_LAYER", "M99")) <= 7,
      f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} at most M7")
high = sorted({layer for pin in pins.values() for layer in pin["layers"] if layer_number(layer) > 7})
special = re.findall(r"\+ (?:ROUTED|NEW|FIXED) (M[89]|Pad)", section("SPECIALNETS"))
check(not high and not special, f"nothing on M8 or M9 {high + sorted(set(special))}")

# Scan chains
loads = {}
drivers = {}
for net, connections in nets.items():
    for component, pin in connections:
        if component == "PIN":
            if pin in pins and pin.startswith("scan_out"):
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in pins:
                drivers[net] = ("PIN", pin)
            continue
        master = components.get(component, {}).get("master", "")
        if directions.get((master, pin)) == "OUTPUT":
            drivers[net] = (component, pin)
        else:
            loads.setdefault(net, []).append((component, pin))
net_of = {}
for net, connections in nets.items():
    for component, pin in connections:
        net_of[(component, pin)] = net


def clock_of(flop):
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        component, pin = drivers[net]
        if component == "PIN":
            return pin
        master = components[component]["master"]
        inputs = ["CLK"] if master.startswith("ICG") else ["A"]
        net = net_of.get((component, inputs[0]))
    return None


scan_flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
chained = set()
chains_ok = True
for index, clock in enumerate(CHAIN_CLOCKS):
    net = pins.get(f"scan_in[{index}]", {}).get("net")
    flops = []
    ended = False
    for _ in range(len(scan_flops) + 16):
        if net is None:
            break
        # Follow the net through repair buffers to the next SI or the chain's scan_out
        following = []
        pending = [net]
        while pending:
            current = pending.pop()
            for component, pin in loads.get(current, []):
                if component == "PIN" and pin == f"scan_out[{index}]" or pin == "SI":
                    following.append((component, pin))
                elif pin == "A" and components.get(component, {}).get("master", "").startswith("BUF"):
                    pending.append(net_of.get((component, "Y")))
        if any(component == "PIN" for component, pin in following):
            ended = True
            break
        if len(following) != 1:
            break
        flops.append(following[0][0])
        net = net_of.get((following[0][0], "QN"))
    clocks = {clock_of(flop) for flop in flops}
    good = ended and flops and clocks == {clock}
    chains_ok = chains_ok and good
    chained.update(flops)
    check(good, f"chain {index}: {len(flops)} flops from scan_in to scan_out on {sorted(map(str, clocks))}")
check(chains_ok and chained == scan_flops, f"8 chains hold all {len(scan_flops)} scan flops ({len(chained)} found)")

if failures:
    print(f"check_floorplan: FAILED, {len(failures)} of the checks above")
    sys.exit(1)
print("check_floorplan: passed")
