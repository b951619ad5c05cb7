#!/usr/bin/env python3
# ============================================================================
# break_case.py
# Broken copies of the spares case
# ============================================================================

import argparse
import os
import re
import sys

REMOVED_ISLAND = "01"
FLOATING = ("spare_00_tie_0", "spare_00_00", "A")
DRIVING = ("spare_00_00", "INVx2_ASAP7_75t_R", "Y")
TIED_CLOCK = ("spare_00_tie_2", "spare_00_16", "CLK")
ROOT_CLOCK = ("clknet_0_clk", "spare_02_17", "CLK")
# The first spare input on this net of the used case goes back to tie cell 0
# of its island
USED_TIED = ("u_ring.u_node.frame\\[0\\]", "0")
# The load pin that the used case moves onto this net goes back to its old net
USED_LOAD = ("data_next_4", "u_join.spare_data\\[2\\]")


def read_case(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    middle = lines.index("END COMPONENTS\n")
    if not lines[middle + 1].startswith("NETS "):
        raise SystemExit(f"{path}: NETS does not follow COMPONENTS")
    end = lines.index("END NETS\n")
    nets = []
    for line in lines[middle + 2:end]:
        if line.lstrip().startswith("- "):
            nets.append(line)
        else:
            nets[-1] += line
    body = [line for line in lines[:start] if not line.startswith("#")]
    return {"head": body, "components": lines[start + 1:middle], "nets": nets, "tail": lines[end + 1:]}


def write_case(case, path, fault):
    with open(path, "w") as handle:
        handle.write(f"# Copy of the spares case broken by tests/cases/spares/break_case.py ({fault})\n")
        handle.writelines(case["head"])
        handle.write(f"COMPONENTS {len(case['components'])} ;\n")
        handle.writelines(case["components"])
        handle.write(f"END COMPONENTS\nNETS {len(case['nets'])} ;\n")
        handle.writelines(case["nets"])
        handle.write("END NETS\n")
        handle.writelines(case["tail"])


def net_name(statement):
    return statement.split()[1]


def find_net(case, name):
    for index, statement in enumerate(case["nets"]):
        if net_name(statement) == name:
            return index
    raise SystemExit(f"no net {name} in the case")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def island_removed(case):
    """Every spare and tie cell of one island gone, with its tie nets."""
    prefix = f"spare_{REMOVED_ISLAND}_"
    kept = [line for line in case["components"] if not line.split()[1].startswith(prefix)]
    if len(kept) == len(case["components"]):
        raise SystemExit(f"no island {REMOVED_ISLAND} in the case")
    nets = [re.sub(rf"\( {prefix}\d+ CLK \) ?", "", net) for net in case["nets"]
            if not net_name(net).startswith(prefix + "tie_")]
    if any(f"( {prefix}" in net for net in nets):
        raise SystemExit(f"island {REMOVED_ISLAND} reaches a net that is not its own tie net")
    return dict(case, components=kept, nets=nets)


def input_floating(case):
    """One spare input taken off its tie net."""
    tie, spare, pin = FLOATING
    index = find_net(case, tie)
    member = f"( {spare} {pin} )"
    if member not in case["nets"][index]:
        raise SystemExit(f"{spare}/{pin} is not on {tie}")
    nets = list(case["nets"])
    nets[index] = nets[index].replace(member + " ", "", 1)
    return dict(case, nets=nets)


def output_driving(case):
    """One spare output joined to the first logic net, which drives cell inputs."""
    spare, master, pin = DRIVING
    if not any(line.split()[1:3] == [spare, master] for line in case["components"]):
        raise SystemExit(f"no spare {spare} of {master} in the case")
    index = next(i for i, net in enumerate(case["nets"]) if not re.match(r"(spare_|clk)", net_name(net)))
    nets = list(case["nets"])
    nets[index] = nets[index].replace(" + USE SIGNAL ;", f" ( {spare} {pin} ) + USE SIGNAL ;", 1)
    return dict(case, nets=nets)


def clock_tied(case):
    """One spare flip-flop's clock pin moved from its leaf onto its island's tie net."""
    tie, spare, pin = TIED_CLOCK
    member = f"( {spare} {pin} )"
    leaf = next((i for i, net in enumerate(case["nets"]) if member in net), None)
    if leaf is None:
        raise SystemExit(f"{spare}/{pin} is on no net")
    nets = list(case["nets"])
    nets[leaf] = nets[leaf].replace(member + " ", "", 1).replace(" " + member, "", 1)
    index = find_net(case, tie)
    nets[index] = nets[index].replace(" + USE SIGNAL ;", f" {member} + USE SIGNAL ;", 1)
    return dict(case, nets=nets)


def clock_above_leaf(case):
    """One spare flip-flop's clock pin moved from its leaf onto the net above
    it, which drives the leaf buffer."""
    root, spare, pin = ROOT_CLOCK
    member = f"( {spare} {pin} )"
    leaf = next((i for i, net in enumerate(case["nets"]) if member in net), None)
    if leaf is None:
        raise SystemExit(f"{spare}/{pin} is on no net")
    nets = list(case["nets"])
    nets[leaf] = nets[leaf].replace(member + " ", "", 1).replace(" " + member, "", 1)
    index = find_net(case, root)
    if " + USE CLOCK ;" not in nets[index]:
        raise SystemExit(f"{root} is not a clock net")
    nets[index] = nets[index].replace(" + USE CLOCK ;", f" {member} + USE CLOCK ;", 1)
    return dict(case, nets=nets)


def used_input_tied(case):
    """One listed input of a used spare left on its island's tie net."""
    source, tie = USED_TIED
    index = find_net(case, source)
    found = re.search(r"\( (spare_(\d+)_\d+) (\w+) \)", case["nets"][index])
    if found is None:
        raise SystemExit(f"no spare input on {source}, the case has no used spare there")
    member = found.group(0)
    nets = list(case["nets"])
    nets[index] = nets[index].replace(" " + member, "", 1)
    tie_index = find_net(case, f"spare_{found.group(2)}_tie_{tie}")
    nets[tie_index] = nets[tie_index].replace(" + USE SIGNAL ;", f" {member} + USE SIGNAL ;", 1)
    return dict(case, nets=nets)


def used_load_left(case):
    """The load pin of a gate left on its old net."""
    new, old = USED_LOAD
    index = find_net(case, new)
    found = re.search(r" (\( (?!spare_)\S+ \w+ \))", case["nets"][index])
    if found is None:
        raise SystemExit(f"no load pin on {new}, the case has no load there")
    member = found.group(1)
    nets = list(case["nets"])
    nets[index] = nets[index].replace(" " + member, "", 1)
    old_index = find_net(case, old)
    nets[old_index] = nets[old_index].replace(" + USE SIGNAL ;", f" {member} + USE SIGNAL ;", 1)
    return dict(case, nets=nets)


FAULTS = {"island_removed": island_removed, "input_floating": input_floating, "output_driving": output_driving,
          "clock_tied": clock_tied, "clock_above_leaf": clock_above_leaf}
USED_FAULTS = {"used_input_tied": used_input_tied, "used_load_left": used_load_left}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="clean case DEF")
    parser.add_argument("out_dir")
    parser.add_argument("--used", help="clean case DEF with the patch wired in spares")
    args = parser.parse_args()

    case = read_case(args.case)
    os.makedirs(args.out_dir, exist_ok=True)
    for fault, breaker in FAULTS.items():
        write_case(breaker(case), os.path.join(args.out_dir, f"{fault}.def"), fault)
    print(f"broken copies of {args.case} in {args.out_dir}: {', '.join(FAULTS)}")
    if args.used:
        used = read_case(args.used)
        for fault, breaker in USED_FAULTS.items():
            write_case(breaker(used), os.path.join(args.out_dir, f"{fault}.def"), fault)
        print(f"broken copies of {args.used} in {args.out_dir}: {', '.join(USED_FAULTS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
