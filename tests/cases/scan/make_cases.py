#!/usr/bin/env python3
# ==============================================================================
# make_cases.py
# Damaged netlists and chain lists for the scan check
# ==============================================================================

import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan"))
from scan_check import read_chains  # noqa: E402


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"make_cases: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def add_wires(text, names):
    declaration = "".join(f" wire {name};\n" for name in names)
    position = re.search(r"^ wire ", text, re.M).start()
    return text[:position] + declaration + text[position:]


def add_cells(text, cells):
    position = text.rindex("endmodule")
    return text[:position] + "".join(f" {cell}\n" for cell in cells) + text[position:]


def write_case(out, name, expect, description, netlist_text=None, chain_text=None, netlist=None, chains=None):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if netlist_text is not None:
        (folder / "2_place.v").write_text(netlist_text)
    elif netlist is not None:
        (folder / "2_place.v").symlink_to(netlist.resolve())
    if chain_text is not None:
        (folder / "scan_chains.txt").write_text(chain_text)
    elif chains is not None:
        (folder / "scan_chains.txt").symlink_to(chains.resolve())
    return f"{name} {expect} {description}\n"


def main():
    netlist, chain_list, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    text = netlist.read_text()
    chain_lines = chain_list.read_text().splitlines()
    chains = read_chains(chain_list)
    indices = sorted(chains)
    out.mkdir(parents=True, exist_ok=True)
    manifest = ""

    # One link cut
    flops = chains[indices[0]]["flops"]
    victim = flops[len(flops) // 2]
    cut = add_wires(set_pin(text, victim, "SI", "scan_case_cut"), ["scan_case_cut"])
    manifest += write_case(out, "link_cut", "fail", f"scan input of {victim} left undriven",
                           netlist_text=cut, chains=chain_list)

    # One link tied low
    flops = chains[indices[1]]["flops"]
    victim = flops[len(flops) // 3]
    tied = add_wires(set_pin(text, victim, "SI", "scan_case_low"), ["scan_case_low"])
    tied = add_cells(tied, ["TIELOx1_ASAP7_75t_R scan_case_tie (.L(scan_case_low));"])
    manifest += write_case(out, "link_tied", "fail", f"scan input of {victim} tied low",
                           netlist_text=tied, chains=chain_list)

    # Two links of one chain swapped
    flops = chains[indices[2]]["flops"]
    first, second = flops[len(flops) // 4], flops[3 * len(flops) // 4]
    first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
    swapped = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
    manifest += write_case(out, "links_swapped", "fail", f"scan inputs of {first} and {second} exchanged",
                           netlist_text=swapped, chains=chain_list)

    # Links of two chains of one length crossed, so that both lengths hold
    by_length = {}
    for index in indices:
        by_length.setdefault(len(chains[index]["flops"]), []).append(index)
    pair = next((group[:2] for group in by_length.values() if len(group) > 1), indices[:2])
    position = min(len(chains[index]["flops"]) for index in pair) // 2
    first, second = (chains[index]["flops"][position] for index in pair)
    first_net, second_net = pin_net(text, first, "SI"), pin_net(text, second, "SI")
    crossed = set_pin(set_pin(text, first, "SI", second_net), second, "SI", first_net)
    manifest += write_case(out, "chains_crossed", "fail",
                           f"chains {pair[0]} and {pair[1]} crossed at flip-flop {position}",
                           netlist_text=crossed, chains=chain_list)

    # Chain list out of order against the netlist
    index = indices[3]
    number = next(number for number, line in enumerate(chain_lines) if re.match(rf"^chain {index}\s", line))
    names = re.findall(r"\{[^{}]*\}|\S+", chain_lines[number])
    head, flops = names[:4], names[4:]
    first, second = len(flops) // 3, len(flops) // 3 + 2
    flops[first], flops[second] = flops[second], flops[first]
    reordered = chain_lines[:number] + [" ".join(head + flops)] + chain_lines[number + 1:]
    manifest += write_case(out, "list_reordered", "fail",
                           f"chain {index} lists flip-flops {first} and {second} the other way round",
                           chain_text="\n".join(reordered) + "\n", netlist=netlist)

    # A chain missing from the list
    dropped = [line for line in chain_lines if not re.match(rf"^chain {indices[-1]}\s", line)]
    manifest += write_case(out, "chain_missing", "fail", f"chain {indices[-1]} left out of the list",
                           chain_text="\n".join(dropped) + "\n", netlist=netlist)

    # No netlist at all
    manifest += write_case(out, "netlist_missing", "fail", "netlist file absent", chains=chain_list)

    # Scan output gate enabled by a tie instead of scan_en
    index = indices[5]
    gate = f"scan_out_gate_{index}"
    gated = add_wires(set_pin(text, gate, "B", "scan_case_gate_low"), ["scan_case_gate_low"])
    gated = add_cells(gated, ["TIELOx1_ASAP7_75t_R scan_case_gate_tie (.L(scan_case_gate_low));"])
    manifest += write_case(out, "output_gate_tied", "fail", f"{gate} enabled by a tie low instead of scan_en",
                           netlist_text=gated, chains=chain_list)

    # An inverter added in a link must pass, because the check follows the
    # inversions that the netlist holds.
    flops = chains[indices[4]]["flops"]
    victim = flops[len(flops) // 2]
    source = pin_net(text, victim, "SI")
    inverted = add_wires(set_pin(text, victim, "SI", "scan_case_inverted"), ["scan_case_inverted"])
    inverted = add_cells(inverted, [f"INVx1_ASAP7_75t_R scan_case_inverter (.A({source}), .Y(scan_case_inverted));"])
    manifest += write_case(out, "inverter_added", "pass", f"inverter added ahead of {victim}",
                           netlist_text=inverted, chains=chain_list)

    (out / "cases.txt").write_text(manifest)


if __name__ == "__main__":
    main()
