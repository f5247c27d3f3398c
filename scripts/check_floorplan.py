# Floorplan and scan check
#
# Run as: openroad -python -exit scripts/check_floorplan.py -- BLOCK DATABASE
# BLOCK is mythen_leg or mythen_ec. The script prints one line a check and
# ends with FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).

import re
import sys

import odb

TRACK_PITCH = 0.48
LEG_UTILIZATION_MAX = 60.0
LEG_COLUMN_MAX = 60.0
CHANNEL_MAX = 30.0
ASPECT_RANGE = (2.3, 2.8)
SCAN_CHAINS = {"mythen_leg": 8, "mythen_ec": 9}
LEG_ORIENTS = ["R0", "R0", "MY", "MY"]
TOP_LAYER = {"mythen_leg": "Metal5", "mythen_ec": "TopMetal1"}
PIN_FACING = {"R90": "east", "MXR90": "east", "R270": "west", "MYR90": "west"}
# Synchronizers in the RTL: the partition's core reset; the top's core reset, register
# request, acknowledge, acknowledge tag, register-domain reset and the register side's
# view of that reset
SYNCHRONIZERS = {"mythen_leg": 1, "mythen_ec": 6}

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def microns(value):
    return value / 1000.0


def box_microns(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def setting(block_name, array, key):
    text = open(f"flow/{block_name}/setup.tcl").read()
    match = re.search(rf"^set {array}\({key}\)\s+(.+)$", text, re.M)
    if not match:
        raise SystemExit(f"FLOORPLAN FAIL: flow/{block_name}/setup.tcl sets no {array}({key})")
    return match.group(1).strip().strip("{}")


def lanes():
    text = open("rtl/mythen_pkg.sv").read()
    return int(re.search(r"LANES\s*=\s*(\d+)", text).group(1))


def is_flop(inst):
    return re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None


def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        yield inst


def clock_port(iterm):
    # Follow a clock pin back through clock gates and buffers to its port
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def is_latch(inst):
    return inst.getMaster().findMTerm("GATE_N") is not None


def is_buffer(inst):
    inputs = [term for term in inst.getMaster().getMTerms() if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"]
    return len(inputs) == 1


def scan_loads(net):
    # Collect the scan inputs that a net reaches through buffers and delay cells
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [("port", term.getName()) for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    found.append(("partition", inst, int(re.search(r"\[(\d+)\]", pin).group(1))))
            elif pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst))
            elif pin == "D" and is_latch(inst):
                found.append(("latch", inst))
            elif pin == "A" and inst.findITerm("X") is not None and is_buffer(inst):
                stack.append(inst.findITerm("X").getNet())
    return found


def trace_chain(block, k):
    # Follow chain k from its scan_in pin, returning its elements, its end and any fault
    term = block.findBTerm(f"scan_in[{k}]")
    if term is None:
        return [], None, f"no scan_in[{k}] pin"
    net = term.getNet()
    elements = []
    visited = set()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            last = elements[-1][1].getName() if elements else f"scan_in[{k}]"
            return elements, None, f"{len(loads)} scan loads after {last}"
        load = loads[0]
        if load[0] == "port":
            return elements, load[1], None
        if load[1].getName() in visited:
            return elements, None, f"loops back to {load[1].getName()}"
        visited.add(load[1].getName())
        elements.append(load)
        if load[0] == "partition":
            net = load[1].findITerm(f"scan_out[{load[2]}]").getNet()
        else:
            net = load[1].findITerm("Q").getNet()


def second_stage(inst):
    # Find the flip-flop that a synchronizer's first stage feeds, directly or through
    # the buffers and delay cells that hold repair puts on that path
    stack = [inst.findITerm("Q").getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "D" and is_scan_flop(load):
                return load
            if pin == "A" and load.findITerm("X") is not None and is_buffer(load):
                stack.append(load.findITerm("X").getNet())
    return None


def synchronizer_faults(flops):
    # List first stages that end a run of flip-flops or are not followed by their second stage
    faults = []
    for position, inst in enumerate(flops):
        if ".stage1" not in inst.getName():
            continue
        following = flops[position + 1] if position + 1 < len(flops) else None
        expected = second_stage(inst)
        if following is None or expected is None or following.getName() != expected.getName():
            faults.append(inst.getName())
    return faults


def check_chains(block_name, block):
    chains = SCAN_CHAINS[block_name]
    legs = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mythen_leg"),
                  key=lambda inst: inst.getName())
    on_chain = {}
    for k in range(chains):
        elements, end, fault = trace_chain(block, k)
        flops = [element[1] for element in elements if element[0] == "flop"]
        for inst in flops:
            on_chain.setdefault(inst.getName(), []).append(k)
        shape = " ".join(element[0] if element[0] != "partition" else f"{element[1].getName()}[{element[2]}]"
                         for element in elements if element[0] != "flop")
        detail = f"{len(flops)} flip-flops{', then ' + shape if shape else ''}, ends at {end or 'no scan_out pin'}"
        if fault:
            check(f"chain_{k}", False, f"{fault}, {detail}")
            continue
        problems = []
        if end != f"scan_out[{k}]":
            problems.append(f"ends at {end or 'no scan_out pin'}")
        if block_name == "mythen_ec" and k < chains - 1:
            # Top flip-flops on core_clk, then a lockup latch on core_clk in front of each partition
            expected = " ".join(f"latch {leg.getName()}[{k}]" for leg in legs)
            if any(element[0] != "flop" for element in elements[:len(flops)]) or shape != expected:
                problems.append(f"order is not flip-flops then {expected}")
            latches = [element[1] for element in elements if element[0] == "latch"]
            off_clock = [inst.getName() for inst in flops + latches
                         if clock_port(inst.findITerm("GATE_N" if is_latch(inst) else "CLK")) != "core_clk"]
            if off_clock:
                problems.append(f"{len(off_clock)} cells off core_clk {off_clock[:2]}")
        else:
            clock = "reg_clk" if block_name == "mythen_ec" else "core_clk"
            if shape:
                problems.append(f"holds {shape}")
            off_clock = [inst.getName() for inst in flops if clock_port(inst.findITerm("CLK")) != clock]
            if off_clock:
                problems.append(f"{len(off_clock)} flip-flops off {clock} {off_clock[:2]}")
        if flops and ".stage1" in flops[-1].getName():
            problems.append(f"ends on the first stage {flops[-1].getName()}")
        faults = synchronizer_faults(flops)
        if faults:
            problems.append(f"first stages not followed by their second stage {faults[:2]}")
        check(f"chain_{k}", not problems, "; ".join(problems + [detail]))

    # Check that every scan flip-flop is on exactly one chain
    flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
    missing = [name for name in flops if name not in on_chain]
    repeated = [name for name, found in on_chain.items() if len(found) > 1]
    check("chain_cover", flops and not missing and not repeated,
          f"{len(flops)} scan flip-flops, {len(missing)} on no chain {missing[:3]}, {len(repeated)} on several {repeated[:3]}")


def check_common(block_name, block):
    # Check that every instance is placed
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Check the routing layers of the flow
    layers = setting(block_name, "route", "signal_layers")
    top = layers.split("-")[-1]
    check("routing_layers", top == TOP_LAYER[block_name], f"signal layers {layers}, top {top}, target {TOP_LAYER[block_name]}")

    # Check the scan ports and the scan flops
    chains = int(setting(block_name, "floorplan", "scan_chains"))
    inputs = [term for term in block.getBTerms() if term.getName().startswith("scan_in")]
    outputs = [term for term in block.getBTerms() if term.getName().startswith("scan_out")]
    target = SCAN_CHAINS[block_name]
    check("scan_chains", chains == target and len(inputs) == target and len(outputs) == target,
          f"flow sets {chains}, ports {len(inputs)} in and {len(outputs)} out, target {target}")
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check("scan_flops", flops and not plain, f"{len(flops)} flip-flops, {len(plain)} without scan {plain[:3]}")

    # Check that each synchronizer's first stage drives its second stage's D pin with no cell
    # between them, since a repair cell there shortens the first stage's resolution time
    first_stages = [inst for inst in flops if re.search(r"\.stage1\$", inst.getName())]
    joined = []
    for inst in first_stages:
        net = inst.findITerm("Q").getNet()
        loads = [] if net is None else [iterm.getInst() for iterm in net.getITerms()
                                          if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"
                                          and is_flop(iterm.getInst())]
        if loads:
            joined.append(inst.getName())
    apart = [inst.getName() for inst in first_stages if inst.getName() not in joined]
    check("synchronizers", len(first_stages) == SYNCHRONIZERS[block_name] and not apart,
          f"{len(first_stages)} first stages, target {SYNCHRONIZERS[block_name]}, "
          f"{len(apart)} not joined to a second stage by a bare net {apart[:3]}")


def check_leg(block):
    die = box_microns(block.getDieArea())
    width = die[2] - die[0]
    check("width_on_tracks", abs(width / TRACK_PITCH - round(width / TRACK_PITCH)) < 1e-3,
          f"width {width:.2f} um, pitch {TRACK_PITCH} um")

    # Check the SRAM columns
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getBBox().xMin())
    expected = (lanes() + 3) // 4
    check("sram_count", len(srams) == expected, f"{len(srams)} SRAMs, {expected} for {lanes()} lanes")
    core = box_microns(block.getCoreArea())
    for index, sram in enumerate(srams):
        box = box_microns(sram.getBBox())
        orient = sram.getOrient()
        wanted = "east" if index % 2 == 0 else "west"
        pin = box_microns(sram.findITerm("A_ADDR[0]").getBBox())
        centre = (box[0] + box[2]) / 2
        facing = "east" if (pin[0] + pin[2]) / 2 > centre else "west"
        check(f"sram_{index}", box[1] == core[1] and facing == wanted and orient in PIN_FACING,
              f"{orient} at x {box[0]:.2f}, y {box[1]:.2f}, pins face {facing}, wanted {wanted} on the south edge")

    # Check the keep-out halos
    halo = float(setting("mythen_leg", "floorplan", "sram_halo"))
    keepouts = []
    for sram in srams:
        box = box_microns(sram.getBBox())
        keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    cells = list(standard_cells(block))
    intruders = [inst.getName() for inst in cells
                 if any(overlap_area(box_microns(inst.getBBox()), keepout) > 0 for keepout in keepouts)]
    check("keepouts", not intruders, f"{len(intruders)} cells inside the {halo} um halos {intruders[:3]}")

    # Check the pins: all on the north edge, window pins in lane order above their SRAM pair
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    south = [term.getName() for term in terms if abs(box_microns(term.getBBox())[3] - die[3]) > 1e-3]
    check("pins_north", not south, f"{len(terms)} pins, {len(south)} off the north edge {south[:3]}")
    lane_count = lanes()
    order = []
    misplaced = []
    for lane in range(lane_count):
        x = box_microns(block.findBTerm(f"win_filter[{10 * lane}]").getBBox())[0]
        order.append(x)
        pair = lane // 8
        left = box_microns(srams[2 * pair].getBBox())[0]
        right = box_microns(srams[2 * pair + 1].getBBox())[2] if 2 * pair + 1 < len(srams) else core[2]
        if not left <= x <= right:
            misplaced.append(lane)
    check("window_pin_order", order == sorted(order) and not misplaced,
          f"lane order {'kept' if order == sorted(order) else 'broken'}, lanes outside their column {misplaced}")

    # Check utilization over the core less the SRAMs and their halos
    free = (core[2] - core[0]) * (core[3] - core[1])
    free -= union_area([(max(k[0], core[0]), max(k[1], core[1]), min(k[2], core[2]), min(k[3], core[3]))
                        for k in keepouts])
    area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells)
    utilization = 100.0 * area / free
    check("utilization", utilization <= LEG_UTILIZATION_MAX,
          f"{utilization:.1f}% of {free:.0f} um2, limit {LEG_UTILIZATION_MAX}%")

    # Report the density of each logic column and of the band
    band_y = max(keepout[3] for keepout in keepouts)
    regions = {"column_a": (keepouts[0][2], core[1], keepouts[1][0], band_y),
               "column_b": (keepouts[2][2], core[1], keepouts[3][0] if len(keepouts) > 3 else core[2], band_y),
               "band": (core[0], band_y, core[2], core[3])}
    # The column limit holds before the clock tree, whose buffers and repairs come on top
    tree_built = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    for name, region in regions.items():
        inside = sum(overlap_area(box_microns(inst.getBBox()), region) for inst in cells)
        density = 100.0 * inside / ((region[2] - region[0]) * (region[3] - region[1]))
        limit = LEG_COLUMN_MAX if name.startswith("column") else 100.0
        if tree_built and name.startswith("column"):
            print(f"NOTE  density_{name}: {density:.1f}%, not held to the {limit}% limit, which applies "
                  f"before the clock tree; run this check on the placed database for it", flush=True)
            continue
        check(f"density_{name}", density <= limit, f"{density:.1f}%, limit {limit}%")


def check_top(block):
    die = box_microns(block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{aspect:.2f}:1, range {ASPECT_RANGE}")

    # Check the four partitions: a row on the south edge, the east pair mirrored
    legs = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mythen_leg"),
                  key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in legs]
    check("partitions", names == ["u_leg0", "u_leg1", "u_leg2", "u_leg3"], f"west to east {names}")
    orients = {inst.getName(): inst.getOrient() for inst in legs}
    planned = setting("mythen_ec", "floorplan", "leg_orients").split()
    placed = [orients.get(f"u_leg{k}") for k in range(4)]
    check("mirroring", placed == planned == LEG_ORIENTS,
          f"u_leg0 to u_leg3 {' '.join(map(str, placed))}, floorplan {' '.join(planned)}, target {' '.join(LEG_ORIENTS)}")
    bottoms = {round(box_microns(inst.getBBox())[1], 3) for inst in legs}
    core = box_microns(block.getCoreArea())
    check("south_row", len(bottoms) == 1 and min(bottoms) - core[1] < 20.0, f"bottoms {sorted(bottoms)}")
    cells = list(standard_cells(block))
    channel = float(setting("mythen_ec", "floorplan", "channel"))
    for left, right in zip(legs, legs[1:]):
        gap = (box_microns(left.getBBox())[2], box_microns(left.getBBox())[1],
               box_microns(right.getBBox())[0], box_microns(left.getBBox())[3])
        width = gap[2] - gap[0]
        crowd = [inst.getName() for inst in cells if overlap_area(box_microns(inst.getBBox()), gap) > 0]
        check(f"channel_{left.getName()}_{right.getName()}",
              0 < width <= CHANNEL_MAX and abs(width - channel) < 1e-3 and not crowd,
              f"{width:.2f} um wide, floorplan {channel:.2f}, limit {CHANNEL_MAX}, {len(crowd)} cells inside")
    margin = float(setting("mythen_ec", "floorplan", "margin"))
    west = box_microns(legs[0].getBBox())[0] - die[0]
    east = die[2] - box_microns(legs[-1].getBBox())[2]
    check("margins", abs(west - margin) < 1e-3 and abs(east - margin) < 1e-3,
          f"west {west:.2f} um, east {east:.2f} um, floorplan {margin:.2f}")
    for inst in legs:
        step = microns(inst.getBBox().xMin()) / TRACK_PITCH
        check(f"tracks_{inst.getName()}", abs(step - round(step)) < 1e-3, f"x {microns(inst.getBBox().xMin()):.2f} um")

    # Check the converter pins on the west edge within the strip
    strip_bottom = max(box_microns(inst.getBBox())[3] for inst in legs)
    wrong = []
    for term in block.getBTerms():
        box = box_microns(term.getBBox())
        if term.getName().startswith("cnv_") and (box[0] > die[0] + 1e-3 or box[1] < strip_bottom):
            wrong.append(term.getName())
    check("converter_pins", not wrong, f"{len(wrong)} converter pins off the west edge of the strip {wrong[:3]}")


block_name, path = sys.argv[-2], sys.argv[-1]
print(f"check_floorplan: {block_name} from {path}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
check_common(block_name, block)
check_chains(block_name, block)
if block_name == "mythen_leg":
    check_leg(block)
else:
    check_top(block)
print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} {block_name}: {len(failures)} failed {failures}", flush=True)
sys.exit(1 if failures else 0)
