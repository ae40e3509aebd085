#!/usr/bin/env python3
# ==============================================================================
# scan_check.py
# Scan shift simulation of a stitched netlist
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "scan" / "scan_tb.sv"
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ROOT / "sim"

# dff.v redefines the kit's plain flip-flops for another simulator
CELL_MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
MODEL_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

CONTROL_PORTS = ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "scan_en", "test_mode")
SCAN_PORTS = ("scan_in", "scan_out")


class CheckError(Exception):
    pass


def fail(message):
    print(f"SCAN CHECK FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def declared_names(body, keyword):
    names = []
    for declaration in re.findall(rf"^\s*{keyword}\b([^;]*);", body, re.M):
        declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
        names += [name.strip() for name in declaration.split(",") if name.strip()]
    return names


def read_cell_models():
    models = {}
    for name in CELL_MODEL_FILES:
        path = CELL_MODELS / name
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            cell, body = match.group(1), match.group(3)
            inputs = declared_names(body, "input")
            outputs = declared_names(body, "output")
            function = re.split(r"//\s*Timing|\bspecify\b", body)[0]
            gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
            kind = None
            if len(inputs) == 1 and len(outputs) == 1 and gates in (["buf"], ["not"]):
                kind = "buffer" if gates == ["buf"] else "inverter"
            elif len(inputs) == 2 and len(outputs) == 1 and gates == ["and"]:
                kind = "and"
            models[cell] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return models


def model_of(cell, models):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    return models.get(match.group(1) + MODEL_SUFFIX)


def macro_model(cell):
    path = MACRO_MODELS / f"{cell}.v"
    if path.is_file() and re.search(rf"^\s*module\s+{re.escape(cell)}\b", path.read_text(), re.M):
        return path
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if not text or text.startswith("{") or "'" in text:
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    bodies = {name: body for name, _, body in modules}
    if top not in bodies:
        raise CheckError(f"{path} holds no module {top}")

    ports = {}
    assigns = {}
    instances = {}
    for statement in bodies[top].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            if direction == "wire":
                continue
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            for name in names.split(","):
                ports[net_name(name)] = (direction, width)
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance:
            cell, name, body = instance.groups()
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            instances[net_name(name)] = {"cell": cell, "pins": pins}
    return ports, assigns, instances


def port_bits(ports, direction):
    bits = set()
    for name, (port_direction, width) in ports.items():
        if port_direction == direction:
            bits.update([name] if width == 0 else [f"{name}[{index}]" for index in range(width)])
    return bits


class Tracer:
    def __init__(self, ports, assigns, instances, models):
        self.inputs = port_bits(ports, "input")
        self.assigns = assigns
        self.instances = instances
        self.models = models
        self.drivers = {}
        for name, instance in instances.items():
            model = model_of(instance["cell"], models)
            if model is None:
                continue
            for pin in model["outputs"]:
                net = instance["pins"].get(pin)
                if net is not None:
                    self.drivers[net] = (name, pin)

    # An AND with scan_en passes its other input in shift, where scan_en is 1.
    def enabled_input(self, instance, model):
        nets = [instance["pins"].get(pin) for pin in model["inputs"]]
        for position, net in enumerate(nets):
            source, inversions = self.source(net)
            if source == ("port", "scan_en") and inversions % 2 == 0:
                return nets[1 - position]
        return None

    def source(self, net, through_gates=False):
        inversions = 0
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            if net in self.inputs:
                return ("port", net), inversions
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return None, inversions
            name, pin = self.drivers[net]
            instance = self.instances[name]
            model = model_of(instance["cell"], self.models)
            if model["kind"] == "and":
                net = self.enabled_input(instance, model)
                if net is not None:
                    continue
                return (name, pin), inversions
            if model["kind"] is not None:
                inversions += model["kind"] == "inverter"
                net = instance["pins"].get(model["inputs"][0])
                continue
            if through_gates and pin == "GCLK":
                net = instance["pins"].get("CLK")
                continue
            return (name, pin), inversions
        return None, inversions


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            depth = 0
            for end in range(position, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 2 if line[end] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", line[position:end]))
            position = end
    return words


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = tcl_words(line)
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
            raise CheckError(f"{path}:{number} is not a chain line")
        index, branch, length = int(words[1]), words[2], int(words[3])
        # Names come as the database writes them, with escaped brackets.
        flops = [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
        if length != len(flops):
            raise CheckError(f"{path}:{number} gives length {length} for {len(flops)} flip-flops")
        if index in chains:
            raise CheckError(f"{path}:{number} repeats chain {index}")
        chains[index] = {"branch": branch, "flops": flops}
    return chains


# ------------------------------------------------------------------------------
# Chain structure
# ------------------------------------------------------------------------------

def output_pin(instance):
    return "QN" if "QN" in instance["pins"] or "Q" not in instance["pins"] else "Q"


def examine_chain(index, chain, tracer, instances):
    flops = chain["flops"]
    result = {"problems": [], "traced": True, "pins": [], "state_invert": [], "out_invert": 0,
              "clocks": set(), "inversions": 0}

    missing = [name for name in flops if name not in instances]
    not_scan = [name for name in flops if name in instances and "SI" not in instances[name]["pins"]]
    if missing:
        result["problems"].append(f"{len(missing)} flip-flops not in the netlist (first {missing[0]})")
    if not_scan:
        result["problems"].append(f"{len(not_scan)} cells without a scan input (first {not_scan[0]})")
    if missing or not_scan or not flops:
        result["traced"] = False
        return result

    broken = []
    parity = 0
    for position, name in enumerate(flops):
        instance = instances[name]
        expected = ("port", f"scan_in[{index}]") if position == 0 else (flops[position - 1], None)
        source, inversions = tracer.source(instance["pins"]["SI"])
        if source is None or source[0] != expected[0] or (position == 0 and source != expected):
            broken.append((position, source))
        pin = output_pin(instance)
        parity ^= (inversions + (pin == "QN")) & 1
        result["inversions"] += inversions + (pin == "QN")
        result["pins"].append(pin)
        result["state_invert"].append(parity)

        clock, _ = tracer.source(instance["pins"].get("CLK"), through_gates=True)
        result["clocks"].add(clock[1] if clock and clock[0] == "port" else "unknown")

    source, inversions = tracer.source(f"scan_out[{index}]")
    result["inversions"] += inversions
    result["out_invert"] = parity ^ (inversions & 1)
    if source is None or source[0] != flops[-1]:
        broken.append((len(flops), source))

    for position, source in broken:
        target = f"flip-flop {position}" if position < len(flops) else "scan_out"
        found = "nothing" if source is None else f"{source[0]}.{source[1]}"
        result["problems"].append(f"link into {target} comes from {found}")
    return result


# ------------------------------------------------------------------------------
# Testbench files
# ------------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " "


def write_bench(path, top, ports, chains, examined, chain_count):
    max_length = max([len(chain["flops"]) for chain in chains.values()] + [1])
    lengths = [len(chains[index]["flops"]) if index in chains else 0 for index in range(chain_count)]
    traced = [index in chains and examined[index]["traced"] for index in range(chain_count)]

    def bit_vector(bits):
        return "".join("1" if bit else "0" for bit in reversed(bits)) or "0"

    lines = [
        f"localparam int CHAINS     = {chain_count};",
        f"localparam int MAX_LENGTH = {max_length};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        f"localparam bit [CHAINS-1:0] TRACED  = {chain_count}'b{bit_vector(traced)};",
        f"localparam bit [CHAINS-1:0] OUT_INVERT = {chain_count}'b"
        + bit_vector([examined[index]["out_invert"] if index in examined else 0 for index in range(chain_count)]) + ";",
        "localparam bit [MAX_LENGTH-1:0] STATE_INVERT [CHAINS] = '{",
    ]
    inverts = []
    for index in range(chain_count):
        bits = examined[index]["state_invert"] if index in examined else []
        inverts.append(f"  {max_length}'b{bit_vector(bits + [0] * (max_length - len(bits)))}")
    lines.append(",\n".join(inverts))
    lines += ["};", ""]

    # Ports
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"logic {vector}{name} = '0;")
        else:
            lines.append(f"wire  {vector}{name};")
    lines.append("")
    connections = [f"  .{name}({name})" for name in sorted(ports)]
    lines += [f"{top} dut (", ",\n".join(connections), ");", ""]

    # Flip-flop state, first flip-flop in bit 0
    lines.append("wire [MAX_LENGTH-1:0] chain_state [CHAINS];")
    for index in range(chain_count):
        if not traced[index]:
            lines.append(f"assign chain_state[{index}] = '0;")
            continue
        flops = chains[index]["flops"]
        terms = [f"dut.{escaped(name)}.{pin}" for name, pin in zip(flops, examined[index]["pins"])]
        terms.reverse()
        if len(flops) < max_length:
            terms.insert(0, f"{max_length - len(flops)}'b0")
        lines.append(f"assign chain_state[{index}] = {{\n  " + ",\n  ".join(terms) + "};")
    path.write_text("\n".join(lines) + "\n")


def write_models(work, cells):
    # The kit models RVT cells only. The other threshold voltages get a renamed
    # copy in the work folder, since their function is the same.
    files = [CELL_MODELS / name for name in CELL_MODEL_FILES]
    suffixes = sorted({CELL_NAME.match(cell).group(2) for cell in cells if CELL_NAME.match(cell)} - {"R"})
    model_dir = work / "models"
    model_dir.mkdir(exist_ok=True)
    for suffix in suffixes:
        for name in CELL_MODEL_FILES:
            text = (CELL_MODELS / name).read_text(errors="replace")
            target = model_dir / name.replace(".v", f"_{suffix}.v")
            target.write_text(text.replace(MODEL_SUFFIX, f"_ASAP7_75t_{suffix}"))
            files.append(target)
    return files


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

RESULT_LINE = re.compile(
    r"^SCAN RESULT chain=(\d+) outputs=(\d+) output_errors=(\d+) unknown=(\d+) first_output_error=(-?\d+)"
    r" states=(\d+) state_errors=(\d+) first_state_error=(-?\d+)@(-?\d+)")


def read_results(log):
    results = {}
    finished = None
    for line in log.splitlines():
        match = RESULT_LINE.match(line)
        if match:
            values = list(map(int, match.groups()))
            results[values[0]] = dict(zip(
                ("outputs", "output_errors", "unknown", "first_output_error",
                 "states", "state_errors", "first_state_position", "first_state_cycle"), values[1:]))
        match = re.match(r"^SCAN END cycles=(\d+)", line)
        if match:
            finished = int(match.group(1))
    return results, finished


def verdict(index, chains, examined, results):
    if index not in chains:
        return "missing from the chain list"
    if not examined[index]["traced"]:
        return examined[index]["problems"][0]
    result = results.get(index)
    if result is None:
        return "no result from the simulation"
    if result["outputs"] == 0:
        return "scan_out never checked"
    if result["output_errors"]:
        kind = "X" if result["unknown"] == result["output_errors"] else "mismatch"
        return (f"{kind} at scan_out from cycle {result['first_output_error']}"
                f" ({result['output_errors']} of {result['outputs']})")
    if result["state_errors"]:
        return (f"flip-flop {result['first_state_position']} wrong at cycle {result['first_state_cycle']}"
                f" ({result['state_errors']} bits)")
    if examined[index]["problems"]:
        return examined[index]["problems"][0]
    return "pass"


def report(chains, examined, results, chain_count):
    print(f"{'chain':>5}  {'length':>6}  {'branch':<8} {'clock':<18} {'inversions':>10}  {'checked':>7}  result")
    failed = []
    for index in range(chain_count):
        chain = chains.get(index, {"branch": "-", "flops": []})
        info = examined.get(index, {"clocks": set(), "inversions": "-", "problems": []})
        clock = "+".join(sorted(info["clocks"])) or "-"
        checked = results.get(index, {}).get("outputs", 0)
        outcome = verdict(index, chains, examined, results)
        if outcome != "pass":
            failed.append(index)
        print(f"{index:>5}  {len(chain['flops']):>6}  {chain['branch']:<8} {clock:<18} "
              f"{info['inversions']:>10}  {checked:>7}  {outcome}")
        shown = info["problems"][1:] if outcome in info["problems"] else info["problems"]
        for problem in shown[:3]:
            print(f"{'':>52}{problem}")
    extra = sorted(set(chains) - set(range(chain_count)))
    for index in extra:
        print(f"{index:>5}  {len(chains[index]['flops']):>6}  {chains[index]['branch']:<8} "
              f"{'-':<18} {'-':>10}  {'-':>7}  no scan port for this chain")
    return failed + extra


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/layout/2_place.v")
    parser.add_argument("chains", nargs="?", default="build/layout/scan_chains.txt")
    parser.add_argument("--top", default="kajaani_txp")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chain_list = Path(arguments.chains)
    work = Path(arguments.work)
    simulator = os.environ.get("SCAN_SIM", str(ROOT / "tools" / "scan_sim.sh"))

    for path in (netlist, chain_list, BENCH):
        if not path.is_file():
            fail(f"{path} is missing")
    if not os.access(simulator, os.X_OK):
        fail(f"simulator hook {simulator} is missing or not executable (SCAN_SIM)")

    try:
        models = read_cell_models()
        ports, assigns, instances = read_netlist(netlist, arguments.top)
        chains = read_chains(chain_list)
    except CheckError as error:
        fail(str(error))

    # Ports and models
    for name in CONTROL_PORTS:
        if ports.get(name, ("", 0))[0] != "input":
            fail(f"{netlist} has no input {name}")
    for name, direction in zip(SCAN_PORTS, ("input", "output")):
        port_direction, width = ports.get(name, ("", 0))
        if port_direction != direction or width != arguments.chain_count:
            fail(f"{name} must be an {direction} of {arguments.chain_count} bits in {netlist}")

    cells = {instance["cell"] for instance in instances.values()}
    macros = []
    for cell in sorted(cells):
        if model_of(cell, models) is not None:
            continue
        model = macro_model(cell)
        if model is None:
            fail(f"no simulation model for cell {cell}")
        macros.append(model)

    # Structure of each chain
    tracer = Tracer(ports, assigns, instances, models)
    examined = {index: examine_chain(index, chain, tracer, instances) for index, chain in chains.items()}

    # Bench and file list
    work.mkdir(parents=True, exist_ok=True)
    write_bench(work / "scan_bench.svh", arguments.top, ports, chains, examined, arguments.chain_count)
    files = write_models(work, cells) + macros + [netlist.resolve(), BENCH]
    file_list = work / "files.f"
    file_list.write_text(f"+incdir+{work.resolve()}\n" + "\n".join(str(Path(file).resolve()) for file in files) + "\n")

    # Simulation
    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([simulator, str(file_list), "scan_tb", str(arguments.seed)],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation exceeded {arguments.timeout} s (log {log_path})")
    log = log_path.read_text(errors="replace")
    results, cycles = read_results(log)

    failed = report(chains, examined, results, arguments.chain_count)
    if status != 0 or cycles is None:
        for line in [line for line in log.splitlines() if re.search(r"error|fatal", line, re.I)][:5]:
            print(line)
        fail(f"simulation ended with exit {status}{'' if cycles else ' before its last cycle'} (log {log_path})")
    if failed:
        fail(f"chains {', '.join(map(str, failed))} ({len(failed)} of {arguments.chain_count})")
    flops = sum(len(chain["flops"]) for chain in chains.values())
    print(f"SCAN CHECK PASS: {arguments.chain_count} chains, {flops} flip-flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
