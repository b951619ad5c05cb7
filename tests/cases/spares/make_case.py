#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Small placed layout with three spare-cell islands
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from check_floorplan import read_lefs  # noqa: E402
from check_spares import read_patch, read_settings  # noqa: E402

# ----------------------------------------------------------------------------
# Outline, in database units of 1 nm
# ----------------------------------------------------------------------------

DBU = 1000
SITE = 54
ROW_HEIGHT = 270
CORE_X = 2160
CORE_Y = 2160
SITE_COUNT = 2140
ROW_COUNT = 160
DIE = (0, 0, 2 * CORE_X + SITE * SITE_COUNT, 2 * CORE_Y + ROW_HEIGHT * ROW_COUNT)

# Logic cells go into slots of 40 sites by one row, so that none overlap
SLOT_SITES = 40
SLOT_STRIDE = 7919

TAP = "TAPCELL_ASAP7_75t_R"
FILL_MASTERS = ["DECAPx4_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"]
MACRO = ("u_join.g_bank\\[0\\].g_half\\[0\\].u_bank.u_macro", "fakeregfile_128x64", 108.0, 6.0)
# The clock's root buffer drives the leaf buffer, which clocks every register
CLOCK_ROOT = ("clkbuf_0_clk", "BUFx4f_ASAP7_75t_R", 60.0, 34.0)
CLOCK_BUFFER = ("clkbuf_leaf_0_clk", "BUFx4f_ASAP7_75t_R", 60.0, 40.0)
FLOP = "SDFHx1_ASAP7_75t_R"
LOGIC = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R",
         "AND2x2_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_R", "AOI22xp5_ASAP7_75t_R", "OA21x2_ASAP7_75t_R",
         "BUFx2_ASAP7_75t_R", "OAI21xp5_ASAP7_75t_R"]

# Island number and its lower left corner in um
ISLANDS = [("00", 17.0, 22.95), ("01", 57.0, 22.95), ("02", 96.0, 22.95)]
ISLAND_WIDTH_UM = 7.0

# Region in um, then name pattern, masters and count of each kind of cell.
# The join unit holds result registers named spare_data_q, as the RTL does.
GROUPS = [
    ((3.0, 3.0, 40.0, 44.0), [("u_xbar.g_plane\\[{a}\\].key_q\\[{b}\\]$_DFF_P_", [FLOP], 40),
                              ("u_xbar._{n:04d}_", LOGIC, 90)]),
    ((40.0, 3.0, 80.0, 20.0), [("u_ring.u_node.frame_q\\[{b}\\]$_DFF_P_", [FLOP], 16),
                               ("u_ring._{n:04d}_", LOGIC, 34)]),
    ((80.0, 12.0, 106.0, 44.0), [("u_join.spare_data_q\\[{b}\\]$_DFF_P_", [FLOP], 24),
                                 ("u_join._{n:05d}_", LOGIC, 60)]),
    ((80.0, 3.0, 106.0, 12.0), [("u_join.u_context.g_half\\[{a}\\].issue_q\\[{b}\\]$_DFF_P_", [FLOP], 8),
                                ("u_join.u_context._{n:04d}_", LOGIC, 12)]),
    ((40.0, 26.0, 80.0, 44.0), [("hold{n}", ["BUFx2_ASAP7_75t_R"], 15),
                                ("rebuffer{n}", ["INVx2_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R"], 15)]),
]


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def row_orient(row):
    return "FS" if row % 2 == 0 else "N"


def site_of(x_um):
    return round((x_um * DBU - CORE_X) / SITE)


def row_of(y_um):
    return round((y_um * DBU - CORE_Y) / ROW_HEIGHT)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def place_islands(settings, masters, components):
    """Spares packed row by row from each island's corner, tie cells last. Clock pins go on the clock net."""
    boxes = []
    tie_nets = []
    clock_pins = []
    for number, x_um, y_um in ISLANDS:
        cells = []
        index = 0
        for master, count, tie in settings["mix"]:
            for _ in range(count):
                cells.append((f"{settings['prefix']}{number}_{index:02d}", master, tie))
                index += 1
        ties = [(f"{settings['prefix']}{number}_tie_{t}", settings["tie_master"], None)
                for t in range(settings["ties"])]

        first_site = site_of(x_um)
        site = first_site
        row = row_of(y_um)
        limit = site_of(x_um + ISLAND_WIDTH_UM)
        for name, master, _ in cells + ties:
            width = round(masters[master]["size"][0] * DBU / SITE)
            if site + width > limit:
                site = first_site
                row += 1
            components.append((name, master, CORE_X + site * SITE, CORE_Y + row * ROW_HEIGHT, row_orient(row),
                               "PLACED"))
            site += width
        boxes.append((first_site, row_of(y_um), limit, row + 1))

        for tie, tie_master, _ in ties:
            index = int(tie.rsplit("_", 1)[1])
            members = [(tie, sorted(masters[tie_master]["outputs"])[0])]
            for name, master, tie_index in cells:
                if tie_index == index:
                    members += [(name, pin) for pin in sorted(masters[master]["inputs"])
                                if pin != settings["clock_pin"]]
            tie_nets.append((tie, members))
        clock_pins += [(name, settings["clock_pin"]) for name, master, _ in cells
                       if settings["clock_pin"] in masters[master]["inputs"]]
    return boxes, tie_nets, clock_pins


def free_slots(blocked):
    columns = SITE_COUNT // SLOT_SITES
    count = columns * ROW_COUNT
    slots = []
    for i in range(count):
        slot = (i * SLOT_STRIDE) % count
        row, column = divmod(slot, columns)
        box = (column * SLOT_SITES, row, (column + 1) * SLOT_SITES, row + 1)
        if not any(overlaps(box, b) for b in blocked):
            slots.append(box)
    return slots


def take_slot(slots, region):
    x0, y0, x1, y1 = site_of(region[0]), row_of(region[1]), site_of(region[2]), row_of(region[3])
    for index, slot in enumerate(slots):
        if slot[0] >= x0 and slot[2] <= x1 and slot[1] >= y0 and slot[3] <= y1:
            return slots.pop(index)
    raise SystemExit(f"no free slot left in region {region}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def logic_nets(cells, masters, first_number):
    """Each cell drives inputs of the next two cells of its group."""
    free = {name: sorted(masters[master]["inputs"] - {"CLK", "SE"}) for name, master in cells}
    nets = []
    number = first_number
    for i, (name, master) in enumerate(cells):
        members = [(name, sorted(masters[master]["outputs"])[0])]
        for follower, _ in cells[i + 1:i + 3]:
            if free[follower]:
                members.append((follower, free[follower].pop(0)))
        if len(members) == 1:
            continue
        if master == FLOP:
            nets.append((name.split("$")[0].replace("_q\\[", "\\[", 1), members))
        else:
            nets.append((f"_{number:05d}_", members))
            number += 1
    return nets, number


def write_net(handle, name, members, use="SIGNAL"):
    lines = [" ".join(f"( {instance} {pin} )" for instance, pin in members[i:i + 6]) for i in range(0, len(members), 6)]
    handle.write(f"    - {name} " + "\n      ".join(lines) + f" + USE {use} ;\n")


def write_def(path, notes, components, nets):
    with open(path, "w") as handle:
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN galliwasp_kgu ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        handle.write(f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n")
        for row in range(ROW_COUNT):
            handle.write(f"ROW ROW_{row} asap7sc7p5t {CORE_X} {CORE_Y + row * ROW_HEIGHT} {row_orient(row)} "
                         f"DO {SITE_COUNT} BY 1 STEP {SITE} 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orient, status in components:
            handle.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net in nets:
            write_net(handle, *net)
        handle.write("END NETS\nEND DESIGN\n")


# ----------------------------------------------------------------------------
# Patch in spares
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Each gate takes the free spare of its cell nearest to the mean of its load
# pins, or of its sources when it has no load. The listed inputs leave the
# tie net, the output gets the gate's net, and each load pin moves onto it.
def apply_patch(gates, settings, masters, components, nets):
    places = {}
    spares = []
    spare_name = re.compile(rf"{re.escape(settings['prefix'])}\d+_\d+$")
    for name, master, x, y, _, _ in components:
        width, height = masters[master]["size"]
        places[name] = (x / DBU + width / 2, y / DBU + height / 2)
        if spare_name.match(name):
            spares.append((name, master))
    bases = {unescape(name).split("$", 1)[0]: name for name, *_ in components}
    nets = [[name, list(members), *rest] for name, members, *rest in nets]
    pin_net = {member: net for net in nets for member in net[1]}
    free = list(spares)

    for gate in gates:
        sources = []
        for pin, reference in gate["inputs"]:
            if reference[0] == "net":
                sources.append((pin, next(net for net in nets if net[0] == reference[1])))
            else:
                sources.append((pin, pin_net[(bases[reference[1]], reference[2])]))
        loads = [(bases[instance], pin) for instance, pin in gate["loads"]]
        anchors = [places[name] for name, _ in loads]
        if not anchors:
            anchors = [places[name] for _, net in sources for name, pin in net[1][:1]]
        x = sum(a[0] for a in anchors) / len(anchors)
        y = sum(a[1] for a in anchors) / len(anchors)
        choices = [(abs(places[name][0] - x) + abs(places[name][1] - y), name)
                   for name, master in free if master == gate["master"]]
        if not choices:
            raise SystemExit(f"no free spare of {gate['master']} for {gate['net']}")
        spare = min(choices)[1]
        free = [entry for entry in free if entry[0] != spare]

        for pin, net in sources:
            pin_net[(spare, pin)][1].remove((spare, pin))
            net[1].append((spare, pin))
            pin_net[(spare, pin)] = net
        output = (spare, sorted(masters[gate["master"]]["outputs"])[0])
        new_net = [gate["net"], [output] + loads]
        for load in loads:
            pin_net[load][1].remove(load)
            pin_net[load] = new_net
        pin_net[output] = new_net
        nets.append(new_net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=os.path.join(HERE, "settings.tcl"))
    parser.add_argument("--out", default=os.path.join(HERE, "case.def"))
    parser.add_argument("--patch", default=os.path.join(HERE, "patch.txt"))
    parser.add_argument("--used-out", default=os.path.join(HERE, "case_used.def"))
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    settings = read_settings(args.settings)
    components = []

    # Islands and the macro
    blocked, tie_nets, spare_clocks = place_islands(settings, masters, components)
    name, master, x_um, y_um = MACRO
    width, height = masters[master]["size"]
    components.append((name, master, round(x_um * DBU), round(y_um * DBU), "N", "FIXED"))
    blocked.append((site_of(x_um - 1.0), row_of(y_um - 1.0), site_of(x_um + width + 1.0),
                    row_of(y_um + height + 1.0)))

    # Logic of each group
    slots = free_slots(blocked)
    groups = []
    flops = []
    for region, kinds in GROUPS:
        cells = []
        for pattern, kind_masters, count in kinds:
            for n in range(count):
                cells.append((pattern.format(a=n % 4, b=n, n=1000 + 37 * n), kind_masters[n % len(kind_masters)]))
        for cell_name, cell_master in cells:
            slot = take_slot(slots, region)
            offset = (slot[0] * 13) % (SLOT_SITES - 26)
            components.append((cell_name, cell_master, CORE_X + (slot[0] + offset) * SITE,
                               CORE_Y + slot[1] * ROW_HEIGHT, row_orient(slot[1]), "PLACED"))
        groups.append(cells)
        flops += [cell_name for cell_name, cell_master in cells if cell_master == FLOP]

    for name, master, x_um, y_um in (CLOCK_ROOT, CLOCK_BUFFER):
        slot = take_slot(slots, (x_um, y_um, x_um + 5.0, y_um + 2.0))
        components.append((name, master, CORE_X + slot[0] * SITE, CORE_Y + slot[1] * ROW_HEIGHT,
                           row_orient(slot[1]), "PLACED"))

    # Taps at both row ends, and fill in some of the slots left
    for row in range(ROW_COUNT):
        y = CORE_Y + row * ROW_HEIGHT
        components.append((f"TAP_{2 * row}", TAP, CORE_X, y, row_orient(row), "PLACED"))
        components.append((f"TAP_{2 * row + 1}", TAP, CORE_X + (SITE_COUNT - 2) * SITE, y, row_orient(row), "PLACED"))
    for index, slot in enumerate(slots[:60]):
        components.append((f"FILLER_{slot[1]}_{slot[0]}", FILL_MASTERS[index % len(FILL_MASTERS)],
                           CORE_X + slot[0] * SITE, CORE_Y + slot[1] * ROW_HEIGHT, row_orient(slot[1]), "PLACED"))

    # Nets
    nets = []
    number = 1
    for cells in groups:
        group_nets, number = logic_nets(cells, masters, number)
        nets += group_nets
    clock_nets = [("clknet_0_clk", [(CLOCK_ROOT[0], "Y"), (CLOCK_BUFFER[0], "A")]),
                  ("clk", [(CLOCK_BUFFER[0], "Y")] + [(flop, "CLK") for flop in flops] + spare_clocks)]
    nets += [(name, members, "CLOCK") for name, members in clock_nets]
    nets += tie_nets

    write_def(args.out, ["Generated by tests/cases/spares/make_case.py from its settings.tcl and the kit LEFs",
                         "Do not edit by hand, run make_case.py again"], components, nets)
    print(f"{args.out}: {len(components)} components, {len(nets)} nets, {len(ISLANDS)} islands")

    # The same layout after a metal change to the patch
    gates = read_patch(args.patch, settings, masters)
    used_nets = apply_patch(gates, settings, masters, components, nets)
    write_def(args.used_out, ["Generated by tests/cases/spares/make_case.py, the case with patch.txt wired in spares",
                              "Do not edit by hand, run make_case.py again"], components, used_nets)
    print(f"{args.used_out}: {len(gates)} gates of {args.patch} in spares, {len(used_nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
