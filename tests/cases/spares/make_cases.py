#!/usr/bin/env python3
# ==============================================================================
# make_cases.py
# Damaged copies of a stage DEF for the spare check
# ==============================================================================

import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


spare_check = load("spare_check", ROOT / "scripts" / "spare_check.py")
spare_filter = load("spare_filter", ROOT / "tests" / "scan" / "spare_filter.py")


NET_HEAD = re.compile(r"^\s*-\s+([\w.$]+)\s+((?:\(\s*[\w.$]+\s+\w+\s*\)\s*)+)", re.M)


class CaseError(Exception):
    pass


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"{what} not found")
    return text


def write_case(folder, name, text, spare_list):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    (case / "stage.def").write_text(text)
    (case / "spares.txt").write_text(spare_list)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def moved_one_site(text, spare, site):
    pattern = rf"^(\s*-\s+{re.escape(spare)}\s+\S+[^;]*?\(\s*)(\d+)"
    return replace_once(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + site}", text,
                        f"the placement of {spare}")


def input_on_logic_net(text, spare, pin):
    text = replace_once(rf"\(\s*{re.escape(spare)}\s+{pin}\s*\)", "", text, f"the pin {spare}/{pin}")
    section = spare_filter.def_section(text, "NETS")
    nets = section.group(4)
    for logic in NET_HEAD.finditer(nets):
        if "spare_" not in logic.group(0) and re.search(r"\sD\s*\)", logic.group(2)):
            break
    else:
        raise CaseError("no net into a register's D pin to join")
    net = logic.group(1)
    nets = nets[:logic.start(2)] + f"( {spare} {pin} ) " + nets[logic.start(2):]
    return text[:section.start(4)] + nets + text[section.end(4):], net


def flop_other_tree(text, spares, flop, def_path):
    cells = spare_check.read_cells(spare_check.CELL_LEFS)
    units, components, nets, pin_net = spare_check.read_def(def_path)
    for name in sorted(components):
        cell = cells.get(components[name]["cell"])
        if spare_check.SPARE.match(name) or not cell or not cell["clocks"] \
                or spare_check.CLOCK_GATE.match(components[name]["cell"]):
            continue
        net = pin_net.get((name, cell["clocks"][0]))
        if net and spare_check.clock_root(net, nets, pin_net, components, cells) not in (spares[flop]["root"], None):
            break
    else:
        raise CaseError("no register on another clock tree")
    if "\\" in net or not re.fullmatch(r"[\w.$]+", net):
        raise CaseError(f"the clock net {net} has a name that the case cannot edit")
    text = replace_once(rf"\(\s*{re.escape(flop)}\s+CLK\s*\)", "", text, f"the pin {flop}/CLK")
    section = spare_filter.def_section(text, "NETS")
    nets_text = section.group(4)
    head = re.search(rf"^\s*-\s+{re.escape(net)}\s", nets_text, re.M)
    if not head:
        raise CaseError(f"the net {net} not found")
    nets_text = nets_text[:head.end()] + f"( {flop} CLK ) " + nets_text[head.end():]
    return text[:section.start(4)] + nets_text + text[section.end(4):], net


def groups_deleted(text, spares, def_path):
    """Delete the group whose absence leaves a register farthest out, and
    more nearest to that register while none is past the bound."""
    cells = spare_check.read_cells(spare_check.CELL_LEFS)
    units, components, _, _ = spare_check.read_def(def_path)
    distances, centres, _ = spare_check.register_distances(spares, components, cells, units)
    points = [(name, point) for _, name, _, point, _ in distances]

    def worst(groups):
        farthest = (0.0, None, None)
        for name, (x, y) in points:
            group, distance = min(((group, abs(x - centre[0]) + abs(y - centre[1]))
                                   for group, centre in groups.items()), key=lambda item: item[1])
            if distance > farthest[0]:
                farthest = (distance, name, group)
        return farthest

    trials = []
    for group in centres:
        left = {other: centre for other, centre in centres.items() if other != group}
        trials.append((worst(left)[0], group))
    distance, group = max(trials)
    deleted = [group]
    left = {other: centre for other, centre in centres.items() if other != group}
    while distance <= spare_check.BOUND_UM:
        _, _, nearest = worst(left)
        deleted.append(nearest)
        del left[nearest]
        distance = worst(left)[0]

    names = {name for name, spare in spares.items() if spare["group"] in deleted}
    text, _ = spare_filter.filter_def(text, lambda name: name in names)
    return text, names, deleted, distance


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        print("usage: make_cases.py STAGE.def SPARE_LIST CASE_DIR")
        sys.exit(2)
    def_path, list_path, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    try:
        text = def_path.read_text()
        list_text = list_path.read_text()
        spares = spare_check.read_list(list_path)
        site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
        if not site:
            raise CaseError(f"{def_path} has no ROW with a step")
        site = int(site.group(1))

        gates = sorted(name for name in spares if name.endswith("_nand2_1"))
        flops = sorted(name for name in spares if spares[name]["cell"].startswith("SDFH"))
        if not gates or not flops:
            raise CaseError(f"{list_path} lists no NAND2 or no flip-flop spare")
        gate, flop = gates[len(gates) // 2], flops[len(flops) // 2]

        folder.mkdir(parents=True, exist_ok=True)
        cases = []

        write_case(folder, "as_built", text, list_text)
        cases.append(("as_built", "pass", "-", "the stage DEF unchanged"))

        write_case(folder, "moved_one_site", moved_one_site(text, gate, site), list_text)
        cases.append(("moved_one_site", "fail", "moved from", f"{gate} moved east by one site ({site} units)"))

        damaged, net = input_on_logic_net(text, gate, "A")
        write_case(folder, "input_on_logic_net", damaged, list_text)
        cases.append(("input_on_logic_net", "fail", "instead of the tie net",
                      f"{gate}/A taken off its tie net onto {net}"))

        damaged = replace_once(rf"\(\s*{re.escape(flop)}\s+CLK\s*\)", "", text, f"the pin {flop}/CLK")
        write_case(folder, "flop_clock_open", damaged, list_text)
        cases.append(("flop_clock_open", "fail", "clock pin CLK open", f"{flop}/CLK disconnected"))

        damaged, net = flop_other_tree(text, spares, flop, def_path)
        write_case(folder, "flop_other_tree", damaged, list_text)
        cases.append(("flop_other_tree", "fail", f"instead of {spares[flop]['root']}",
                      f"{flop}/CLK moved onto {net}, a net of another clock tree"))

        damaged, names, deleted, distance = groups_deleted(text, spares, def_path)
        kept_lines = [line for line in list_text.splitlines(keepends=True)
                      if not line.split() or line.split()[0] not in names]
        write_case(folder, "group_deleted", damaged, "".join(kept_lines))
        cases.append(("group_deleted", "fail", "farther than 25 um",
                      f"group {', '.join(deleted)} deleted from the DEF and the list, a register {distance:.1f} um out"))
    except (OSError, CaseError, spare_check.CheckError, spare_filter.FilterError) as error:
        print(f"spare cases: {error}")
        sys.exit(1)

    (folder / "cases.txt").write_text("".join("\t".join(case) + "\n" for case in cases))
    print(f"spare cases: {len(cases)} written to {folder}")


if __name__ == "__main__":
    main()
