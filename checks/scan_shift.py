#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# The shared module is kept out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LEVELS = {
    "tile": {"module": "xbar_tile", "bench": "scan_shift_tile_tb", "chains": 4},
    "plane": {"module": "xbar_plane", "bench": "scan_shift_plane_tb", "chains": 33},
}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
MAX_CYCLES = 8192                           # size of the bench's stimulus memory

TILE_REPORT_LINE = re.compile(r"chain (\d+): (\d+) flops, from (\S+) to (\S+)$")
PLANE_REPORT_LINE = re.compile(r"chain (\d+): from (\S+) through (\d+) flops to (\S+)$")
SHIFT_LINE = re.compile(r"SHIFT (\d+) ([01xzXZ]+)$")


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def plain(name):
    return name.replace("\\", "")


def short_list(names, count=5):
    names = sorted(plain(name) for name in names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []             # own scan flops, scan_in side first
        self.segments = []          # chains of instantiated blocks, as "instance/scan_out[c]"
        self.length = 0             # flops in all, segments included
        self.inversions = 0
        self.error = None


# TRACE
# A chain is followed from its scan_in bit through buffers and inverters to the SI pin of
# the next scan flop, or into an instantiated block whose own chains are known, until it
# reaches a scan_out bit. Functional loads on the way are passed over.
class Tracer:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks        # cell name to {input bit: (output bit, length, inversions)}
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.repeater_driving = {}
        self.scan_flops = []
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads[self.find(bit)].append((instance, pin, len(bits) - 1 - position))
            if self.repeater(instance) is not None and instance.pins.get("Y"):
                self.repeater_driving[self.find(instance.pins["Y"][0])] = instance
            if "SI" in instance.pins and "QN" in instance.pins:
                self.scan_flops.append(instance)
        self.scan_flop_set = set(self.scan_flops)
        self.scan_outs = {self.find(bit): bit for bit in module.bits(SCAN_OUT)} if SCAN_OUT in module.directions else {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def repeater(instance):
        if BUFFER.match(instance.cell):
            return 0
        if INVERTER.match(instance.cell):
            return 1
        return None

    def next_hops(self, root):
        hops = []
        frontier = [(root, 0)]
        seen = {root}
        while frontier:
            net, inversions = frontier.pop()
            if net in self.scan_outs:
                hops.append(("out", self.scan_outs[net], inversions))
            for instance, pin, index in self.loads[net]:
                kind = self.repeater(instance)
                if kind is not None and pin == "A" and instance.pins.get("Y"):
                    output = self.find(instance.pins["Y"][0])
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + kind))
                elif pin == "SI" and instance in self.scan_flop_set:
                    hops.append(("flop", instance, inversions))
                elif instance.cell in self.blocks and (pin, index) in self.blocks[instance.cell]:
                    hops.append(("block", (instance, pin, index), inversions))
        return hops

    def trace(self, start):
        chain = Chain(start)
        root = self.find(start)
        visited = set()
        while True:
            hops = self.next_hops(root)
            where = f"after {chain.length} flops"
            if not hops:
                chain.error = f"ends {where} without reaching a scan flop or {SCAN_OUT}"
                return chain
            if len(hops) > 1:
                chain.error = f"forks {where}, into {', '.join(self.describe(hop) for hop in hops)}"
                return chain
            kind, target, inversions = hops[0]
            chain.inversions += inversions
            if kind == "out":
                chain.end = target
                return chain
            if kind == "flop":
                if target.name in visited:
                    chain.error = f"loops back to {plain(target.name)} {where}"
                    return chain
                visited.add(target.name)
                chain.flops.append(target)
                chain.length += 1
                chain.inversions += 1
                root = self.find(target.pins["QN"][0])
                continue
            instance, pin, index = target
            output_pin, output_index, length, block_inversions = self.blocks[instance.cell][(pin, index)]
            bits = instance.pins.get(output_pin, [])
            if len(bits) <= output_index:
                chain.error = f"enters {plain(instance.name)} whose {output_pin}[{output_index}] is unconnected"
                return chain
            chain.segments.append(f"{plain(instance.name)}/{output_pin}[{output_index}]")
            chain.length += length
            chain.inversions += block_inversions
            root = self.find(bits[len(bits) - 1 - output_index])

    @staticmethod
    def describe(hop):
        kind, target, _ = hop
        if kind == "out":
            return target
        if kind == "flop":
            return plain(target.name)
        return f"{plain(target[0].name)}/{target[1]}[{target[2]}]"

    def trace_all(self):
        return {bit_index(bit): self.trace(bit) for bit in self.module.bits(SCAN_IN)}

    # Every SE pin (scan flops and clock gates), and the scan enable of every block, must
    # come from scan_en through buffers alone.
    def enable_faults(self):
        enable_roots = {self.find(bit) for bit in self.module.bits(SCAN_ENABLE)}
        faults = []
        for instance in self.module.instances:
            pin = "SE" if "SE" in instance.pins else SCAN_ENABLE if instance.cell in self.blocks else None
            if pin is None:
                continue
            bits = instance.pins[pin]
            if len(bits) != 1:
                faults.append(f"{plain(instance.name)}/{pin} is unconnected")
                continue
            root, inversions = self.find(bits[0]), 0
            while root not in enable_roots and root in self.repeater_driving:
                driver = self.repeater_driving[root]
                inversions += self.repeater(driver)
                root = self.find(driver.pins["A"][0])
            if root not in enable_roots:
                faults.append(f"{plain(instance.name)}/{pin} comes from {plain(root)}, not {SCAN_ENABLE}")
            elif inversions % 2:
                faults.append(f"{plain(instance.name)}/{pin} is {SCAN_ENABLE} inverted")
        return faults


def block_chains(chains):
    table = {}
    for index, chain in chains.items():
        if chain.error is None:
            table[(SCAN_IN, index)] = (SCAN_OUT, bit_index(chain.end), chain.length, chain.inversions)
    return table


# CHAIN REPORTS
def read_report(path, level):
    pattern = TILE_REPORT_LINE if level == "tile" else PLANE_REPORT_LINE
    entries = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                raise netlist.NetlistError(f"{path}: cannot read the line {line!r}")
            if level == "tile":
                entries[int(match.group(1))] = {"flops": int(match.group(2)), "first": plain(match.group(3)),
                                                "last": plain(match.group(4))}
            else:
                entries[int(match.group(1))] = {"flops": int(match.group(3)), "head": plain(match.group(2)),
                                                "end": match.group(4)}
    return entries


# The stitch report states what each chain holds, and the simulation expects the
# length that follows from it. A plane chain adds the tile chain named at its head.
def check_report(entries, chains, level, chain_count, tile_by_end, prefix):
    failures = []
    expected = {}
    if sorted(entries) != list(range(chain_count)):
        failures.append(f"{prefix}chain report lists chains {sorted(entries)}")
    for index, entry in sorted(entries.items()):
        chain = chains.get(index)
        own = len(chain.flops) if chain else 0
        if own != entry["flops"]:
            failures.append(f"{prefix}chain {index} has {own} own flops in the netlist, "
                            f"{entry['flops']} in the report")
        expected[index] = entry["flops"]
        if level == "tile":
            if chain and chain.flops and [plain(chain.flops[0].name), plain(chain.flops[-1].name)] \
                    != [entry["first"], entry["last"]]:
                failures.append(f"{prefix}chain {index} runs from {plain(chain.flops[0].name)} to "
                                f"{plain(chain.flops[-1].name)}, the report from {entry['first']} to {entry['last']}")
            continue
        if entry["end"] != f"{SCAN_OUT}[{index}]":
            failures.append(f"chain {index} ends at {entry['end']} in the report")
        head = entry["head"]
        segments = [] if head.startswith(SCAN_IN) else [head]
        if chain and chain.segments != segments:
            failures.append(f"chain {index} passes {chain.segments or 'no tile'} in the netlist, "
                            f"the report starts it at {head}")
        if segments:
            tile_chain = tile_by_end.get(head.split("/")[-1])
            expected[index] += tile_chain.length if tile_chain else 0
    return failures, expected


# PATTERNS
# Each chain gets 0011 0101, its own number in eight bits, then a one walking
# through eight bytes, so that no two chains and no two offsets look alike.
def pattern(chain):
    walking = "".join("0" * step + "1" + "0" * (7 - step) for step in range(8))
    return "00110101" + format(chain, "08b") + walking


# Sample k is taken after k + 1 shifts, so the bit shifted in by shift s shows in
# sample s + length - 1. Every flop starts unknown, so the samples before are X.
def compare(observed, stimulus, length, inversions):
    mismatches = []
    for sample, value in enumerate(observed):
        source = sample + 1 - length
        if source < 0:
            expected = "x"
        else:
            bit = stimulus[source] if source < len(stimulus) else "0"
            expected = str(int(bit) ^ (inversions % 2))
        if value != expected:
            mismatches.append((sample, expected, value))
    return mismatches


def identify(observed, stimuli):
    known = [sample for sample, value in enumerate(observed) if value in "01"]
    if not known:
        return "nothing but X came out"
    length = known[0] + 1
    for chain, stimulus in enumerate(stimuli):
        for inversions in (0, 1):
            if not compare(observed, stimulus, length, inversions):
                polarity = "inverted" if inversions else "not inverted"
                return f"the pattern of {SCAN_IN}[{chain}] came out after {length} shifts, {polarity}"
    return f"the first known bit came out after {length} shifts and matches no chain's pattern"


def trace_level(path, module_name, blocks, chain_count, failures, prefix):
    modules = netlist.read_netlists([path])
    if module_name not in modules:
        raise netlist.NetlistError(f"{path} holds no module {module_name}")
    module = modules[module_name]
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE):
        if port not in module.directions:
            raise netlist.NetlistError(f"{module_name} in {path} has no port {port}")
    if len(module.bits(SCAN_IN)) != chain_count or len(module.bits(SCAN_OUT)) != chain_count:
        raise netlist.NetlistError(f"{module_name} in {path} has {len(module.bits(SCAN_IN))} scan inputs, "
                                   f"{chain_count} expected")
    tracer = Tracer(module, blocks)
    chains = tracer.trace_all()
    if not tracer.scan_flops:
        raise netlist.NetlistError(f"{path} has no scan flops, so it is not a stitched netlist")

    on_chains = set()
    for index, chain in sorted(chains.items()):
        on_chains.update(flop.name for flop in chain.flops)
        if chain.error:
            failures.append(f"{prefix}chain {index} from {chain.start} {chain.error}")
        elif chain.end != f"{SCAN_OUT}[{index}]":
            failures.append(f"{prefix}chain {index} from {chain.start} ends at {chain.end}, "
                            f"after {chain.length} flops")
    missing = [flop.name for flop in tracer.scan_flops if flop.name not in on_chains]
    if missing:
        failures.append(f"{prefix}{len(missing)} of {len(tracer.scan_flops)} scan flops are on no chain: "
                        f"{short_list(missing)}")
    faults = tracer.enable_faults()
    if faults:
        failures.append(f"{prefix}{len(faults)} scan enables not driven from {SCAN_ENABLE}: "
                        f"{short_list(faults, 3)}")
    return tracer, chains


def run(arguments, level):
    failures = []
    lines_out = []

    # TILE CHAINS
    blocks = {}
    tile_chains = {}
    if arguments.level == "plane":
        if not arguments.tile_netlist:
            raise netlist.NetlistError("the plane needs the tile's stitched netlist")
        _, tile_chains = trace_level(arguments.tile_netlist, "xbar_tile", {}, LEVELS["tile"]["chains"],
                                     failures, "tile ")
        blocks["xbar_tile"] = block_chains(tile_chains)
        lines_out.append("tile chains (flops): " + ", ".join(
            f"{index}: {chain.length}" for index, chain in sorted(tile_chains.items())))
        if arguments.tile_chain_report:
            found, _ = check_report(read_report(arguments.tile_chain_report, "tile"), tile_chains, "tile",
                                    LEVELS["tile"]["chains"], {}, "tile ")
            failures += found

    # LEVEL CHAINS
    tracer, chains = trace_level(arguments.netlist, level["module"], blocks, level["chains"], failures, "")
    lines_out.append(f"{len(tracer.scan_flops)} scan flops of {level['module']}, "
                     f"{sum(chain.length for chain in chains.values())} flops on its chains in all")

    # LENGTHS
    expected = {index: chain.length for index, chain in chains.items()}
    if arguments.chain_report:
        tile_by_end = {chain.end: chain for chain in tile_chains.values() if chain.error is None}
        found, from_report = check_report(read_report(arguments.chain_report, arguments.level), chains,
                                          arguments.level, level["chains"], tile_by_end, "")
        failures += found
        expected.update(from_report)

    for index, chain in sorted(chains.items()):
        path = f"via {', '.join(chain.segments)} " if chain.segments else ""
        parity = "inverting" if chain.inversions % 2 else "non-inverting"
        end = chain.end if chain.end else "no end"
        lines_out.append(f"chain {index}: {SCAN_IN}[{index}] {path}to {end}, {len(chain.flops)} own flops, "
                         f"length {chain.length}, {parity}, expected length {expected[index]}")

    # SIMULATION
    stimuli = [pattern(index) for index in range(level["chains"])]
    longest = max(list(expected.values()) + [chain.length for chain in chains.values()])
    cycles = longest + max(len(stimulus) for stimulus in stimuli) + 8
    if cycles > MAX_CYCLES:
        raise netlist.NetlistError(f"{cycles} shifts needed, the bench holds {MAX_CYCLES}")
    stimulus_path = os.path.abspath(os.path.join(arguments.work, "stimulus.mem"))
    with open(stimulus_path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(stimuli[index][cycle] if cycle < len(stimuli[index]) else "0"
                               for index in reversed(range(level["chains"]))) + "\n")

    cells = netlist.write_cell_models(netlist.kit_models_dir(), os.path.join(arguments.work, "asap7_cells.v"))
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{level['bench']}.sv")
    files = [cells, arguments.sram_model, arguments.package, arguments.netlist]
    files += [arguments.tile_netlist] if arguments.tile_netlist else []
    files.append(bench)
    log = os.path.join(arguments.work, "simulation.log")
    status, lines, seconds = netlist.simulator_from(arguments).run(
        files, level["bench"], [f"+stimulus={stimulus_path}", f"+cycles={cycles}"], arguments.work, log,
        arguments.timeout)
    if status is None:
        failures.append(f"simulation timed out after {arguments.timeout:.0f} s, see {log}")
        return failures, lines_out, seconds
    if status != 0:
        failures.append(f"simulator exit status {status}, see {log}")

    samples = {}
    for line in lines:
        match = SHIFT_LINE.match(line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower().replace("z", "x")
    if sorted(samples) != list(range(cycles)):
        failures.append(f"the bench printed {len(samples)} of {cycles} shifts, see {log}")
        return failures, lines_out, seconds

    passed = 0
    for index in range(level["chains"]):
        observed = [samples[cycle][level["chains"] - 1 - index] for cycle in range(cycles)]
        chain = chains[index]
        whole = chain.error is None and chain.end == f"{SCAN_OUT}[{index}]"
        mismatches = compare(observed, stimuli[index], expected[index],
                             chain.inversions if whole else expected[index])
        if mismatches:
            sample, want, got = mismatches[0]
            failures.append(f"{SCAN_OUT}[{index}] differs in {len(mismatches)} of {cycles} shifts, first after "
                            f"shift {sample + 1} ({got} for {want}); expected the pattern of {SCAN_IN}[{index}] "
                            f"after {expected[index]} shifts, but {identify(observed, stimuli)}")
        else:
            passed += 1
    lines_out.append(f"simulation: {cycles} shifts at 100 MHz, {passed} of {level['chains']} chains "
                     f"gave their pattern after exactly their length")
    return failures, lines_out, seconds


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of one level.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--label", required=True, help="name of the run in the report")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--tile-netlist", help="stitched tile netlist, for the plane")
    parser.add_argument("--chain-report", help="the stitch's chain report of the level")
    parser.add_argument("--tile-chain-report", help="the stitch's chain report of the tile, for the plane")
    parser.add_argument("--package", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--report", required=True)
    netlist.add_simulator_arguments(parser)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    os.makedirs(arguments.work, exist_ok=True)
    failures = []
    lines_out = []
    seconds = 0.0
    try:
        failures, lines_out, seconds = run(arguments, level)
    except (netlist.NetlistError, OSError) as error:
        failures.append(str(error))

    with open(arguments.report, "w") as report:
        netlists = arguments.netlist + (f" + {arguments.tile_netlist}" if arguments.tile_netlist else "")
        report.write(f"scan shift, {arguments.level}, {arguments.label}: {netlists}, simulation {seconds:.1f} s\n")
        for line in lines_out:
            report.write(line + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write(("FAIL" if failures else "PASS") + f" scan_shift {arguments.level} {arguments.label}\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
