import math
import os
import re
import struct
import zlib
from collections import defaultdict, deque

import odb
from openroad import Design, Tech

build = os.environ.get("SPEED_GRADE_BUILD", "build")
period = os.environ.get("SPEED_GRADE_PERIOD", "10.0")
out = "build/speed_grade/placement"
os.makedirs(out, exist_ok=True)

# GROUPS
# The loop's stages by register name, in loop order, then the rest of the
# tracker and the units drawn around it
stages = [
    ("1 table look-up", r"^u_tracker/(position|sine|cosine|double_sine)[\[$]"),
    ("2 mix", r"^u_tracker/(mix_q|mix_i|ripple)[\[$]"),
    ("3 ripple removal", r"^u_tracker/(quadrature|amplitude)[\[$]"),
    ("4 low-pass filter", r"^u_tracker/filtered[\[$]"),
    ("5 PI filter", r"^u_tracker/(prop|integ|error_magnitude)[\[$]"),
    ("6 frequency", r"^u_tracker/(preset|nco_freq)[\[$]"),
    ("6 NCO phase", r"^u_tracker/nco_phase[\[$]"),
    ("tracker, lock detector", r"^u_tracker/"),
    ("capture pos_data", r"^u_capture/pos_data[\[$]"),
]
colours = {
    "1 table look-up": (230, 25, 75),
    "2 mix": (245, 130, 48),
    "3 ripple removal": (200, 170, 0),
    "4 low-pass filter": (60, 180, 75),
    "5 PI filter": (0, 130, 200),
    "6 frequency": (145, 30, 180),
    "6 NCO phase": (240, 50, 230),
    "tracker, lock detector": (128, 128, 128),
    "capture pos_data": (0, 0, 0),
    "u_boundary": (170, 220, 240),
}

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/acq_chip/final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# Database names escape the brackets of bus bits.
def plain(inst):
    return inst.getName().replace("\\", "")


def is_register(inst):
    return inst.getMaster().isSequential()


def is_logic(inst):
    master = inst.getMaster()
    return master.getType() == "CORE" and not master.isSequential()


# Registers of each group, then the logic that feeds their data, traced back
# to the first register or port. A gate that feeds two stages goes to the
# earlier one.
group_of = {}
registers = defaultdict(list)
for inst in block.getInsts():
    name = plain(inst)
    if not is_register(inst):
        continue
    for group, pattern in stages:
        if re.search(pattern, name):
            group_of[name] = group
            registers[group].append(inst)
            break
for group, _ in stages:
    if not registers[group]:
        raise SystemExit(f"speed_grade_placement: no register in group {group}")

shared = defaultdict(int)
for group, _ in stages:
    queue = deque(registers[group])
    seen = set()
    while queue:
        inst = queue.popleft()
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            # A register is traced from its data input alone, leaving out the
            # scan, reset and clock trees.
            if is_register(inst) and iterm.getMTerm().getName() != "D":
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for driver in net.getITerms():
                if not driver.isOutputSignal():
                    continue
                source = driver.getInst()
                name = plain(source)
                if name in seen or not is_logic(source):
                    continue
                seen.add(name)
                if name in group_of and group_of[name] != group:
                    shared[name] += 1
                    continue
                group_of[name] = group
                queue.append(source)

for inst in block.getInsts():
    name = plain(inst)
    if name not in group_of and name.startswith("u_boundary/") and inst.getMaster().getType() == "CORE":
        group_of[name] = "u_boundary"

# EXTENT OF EACH GROUP
centres = defaultdict(list)
for inst in block.getInsts():
    group = group_of.get(plain(inst))
    if group:
        box = inst.getBBox()
        centres[group].append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))

core = block.getCoreArea()
lines = [f"core {um(core.xMin()):.1f} {um(core.yMin()):.1f} {um(core.xMax()):.1f} {um(core.yMax()):.1f}",
         "group cells registers x_min y_min x_max y_max width height centre_x centre_y rms_radius"]
summary = {}
for group in list(dict.fromkeys([g for g, _ in stages] + ["u_boundary"])):
    points = centres[group]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    rms = math.sqrt(sum((x - cx) ** 2 + (y - cy) ** 2 for x, y in points) / len(points))
    summary[group] = (cx, cy)
    lines.append(f"{group.replace(' ', '_')} {len(points)} {len(registers.get(group, []))} "
                 f"{min(xs):.1f} {min(ys):.1f} {max(xs):.1f} {max(ys):.1f} {max(xs) - min(xs):.1f} "
                 f"{max(ys) - min(ys):.1f} {cx:.1f} {cy:.1f} {rms:.1f}")
lines.append(f"gates feeding more than one stage, drawn in the earlier: {len(shared)}")
order = [g for g, _ in stages][:7]
for first, second in zip(order, order[1:]):
    (x1, y1), (x2, y2) = summary[first], summary[second]
    lines.append(f"centre step {first} -> {second}: {abs(x2 - x1) + abs(y2 - y1):.1f} um (Manhattan)")

# WORST PATHS AT THE SAMPLE PERIOD
# Timed on the slow corner with the routed parasitics, as in the speed probe
setup = design.evalTclString(f"""
set ::env(FLOW_LEVEL) acq_chip
set ::env(FLOW_SDC) constraints/acq_chip/flow.sdc
source flow/common/session.tcl
source flow/acq_channel/settings.tcl
source flow/acq_chip/settings.tcl
set ::clock_tree_built 1
source scripts/speed_grade_constraints.tcl
set mode_sdc [speed_grade_sdc acq_chip {period} {out}/sdc]
foreach lib $liberty(slow) {{
  read_liberty [regsub {{^build/}} $lib "{build}/"]
}}
read_spef {build}/acq_chip/final_slow.spef
read_sdc $mode_sdc
read_spef {build}/acq_chip/final_slow.spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set timed ok
""")
if setup != "ok":
    raise SystemExit(f"speed_grade_placement: timing setup failed: {setup}")

paths = [
    ("nco_freq from cfg_freq_load", r"^u_ring/u_smp/cfg_freq_load[\[$]", r"^u_tracker/nco_freq[\[$]"),
    ("integ from cfg_ki_shift", r"^u_ring/u_smp/cfg_ki_shift[\[$]", r"^u_tracker/integ[\[$]"),
    ("amplitude feedback", r"^u_tracker/amplitude[\[$]", r"^u_tracker/amplitude[\[$]"),
]
by_name = {plain(inst): inst for inst in block.getInsts()}
names = [name for name, inst in by_name.items() if is_register(inst)]


def tcl_list(pattern):
    found = [name for name in names if re.search(pattern, name)]
    if not found:
        raise SystemExit(f"speed_grade_placement: no register matches {pattern}")
    return " ".join("{" + name + "}" for name in found)


point = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
report = open(f"{out}/paths_{period}.txt", "w")
lines.append("")
lines.append("path slack cells cell_delay net_delay wire_um longest_net_um longest_net")
for label, start, end in paths:
    text = design.evalTclString(f"""
sta::redirect_string_begin
set failed [catch {{report_checks -path_delay max -from [get_cells [list {tcl_list(start)}]] \\
  -to [get_cells [list {tcl_list(end)}]] -format full -fields {{input_pins}} -digits 4}} message]
set text [sta::redirect_string_end]
expr {{$failed ? "failed: $message" : $text}}
""")
    report.write(f"# {label}\n{text}\n")
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", text, re.M)
    data = text.split("clock network delay", 1)[1].split("data arrival time", 1)[0]
    cell_delay = net_delay = wire = 0.0
    cells = 0
    longest = (0.0, "")
    for row in data.splitlines()[1:]:
        match = point.match(row)
        if not match:
            continue
        delay, _, pin, _ = match.groups()
        instance, _, terminal = pin.rpartition("/")
        inst = by_name.get(instance)
        iterm = inst.findITerm(terminal) if inst else None
        if iterm is None:
            raise SystemExit(f"speed_grade_placement: {pin} not in the database")
        if iterm.isOutputSignal():
            cell_delay += float(delay)
            cells += 1
            net = iterm.getNet()
            length = um(net.getWire().getLength()) if net.getWire() else 0.0
            wire += length
            if length > longest[0]:
                longest = (length, net.getName())
        else:
            net_delay += float(delay)
    if slack is None or cells == 0:
        raise SystemExit(f"speed_grade_placement: path {label} not understood")
    lines.append(f"{label.replace(' ', '_')} {float(slack.group(1)):.3f} {cells} {cell_delay:.3f} "
                 f"{net_delay:.3f} {wire:.1f} {longest[0]:.1f} {longest[1]}")
report.close()

with open(f"{out}/placement_{period}.txt", "w") as table:
    table.write("\n".join(lines) + "\n")
print("\n".join(lines))

# PICTURE
# The core at about 5 um a pixel: macros and partitions grey, other standard
# cells light grey, the groups in their colours, the loop's stages drawn last.
scale = 600 / um(core.xMax() - core.xMin())
width = int(um(core.xMax() - core.xMin()) * scale) + 1
height = int(um(core.yMax() - core.yMin()) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def paint(box, colour, grow=0):
    x0 = int((um(box.xMin() - core.xMin())) * scale) - grow
    x1 = int((um(box.xMax() - core.xMin())) * scale) + grow
    y0 = int((um(box.yMin() - core.yMin())) * scale) - grow
    y1 = int((um(box.yMax() - core.yMin())) * scale) + grow
    for y in range(max(y0, 0), min(y1, height - 1) + 1):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width - 1) + 1):
            row[x] = colour


layers = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), (200, 200, 200))
    elif master.getType() == "CORE" and not re.match(r"sg13g2_(fill|decap)", master.getName()):
        layers[group_of.get(plain(inst), "")].append(inst)
for inst in layers[""]:
    paint(inst.getBBox(), (225, 225, 225))
for group in ["u_boundary", "tracker, lock detector", "capture pos_data"] + order:
    for inst in layers[group]:
        paint(inst.getBBox(), colours[group], 1 if group != "u_boundary" else 0)
for index, group in enumerate(order + ["tracker, lock detector", "capture pos_data", "u_boundary"]):
    for y in range(8 + 14 * index, 18 + 14 * index):
        for x in range(8, 18):
            pixels[y][x] = colours[group]

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
with open(f"{out}/tracker-placement.png", "wb") as picture:
    picture.write(png)
print(f"speed grade placement: {out}/tracker-placement.png, {len(png)} bytes")
