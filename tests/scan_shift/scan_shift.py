"""Scan chain trace and shift simulation of a placed or routed netlist"""
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from kit_cells import write_cell_models  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                                "flow", "checks"))
from used_spares import SpareListError, read_used_spares  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
TILE = "stc_tile"
TOP = "cesme_stc"


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.loads = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
        self.output_bits = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        self.output_bits.setdefault(bit, []).append((port, index))

    def port_bits(self, port):
        if port not in self.ports:
            raise ScanError(f"{self.name} has no port {port}")
        return self.ports[port]["bits"]

    def scan_width(self):
        width = len(self.port_bits("scan_in"))
        if len(self.port_bits("scan_out")) != width:
            raise ScanError(f"{self.name}: scan_in and scan_out differ in width")
        return width

    def successors(self, bit):
        """Scan loads of a net, through buffers and inverters, with the inversions on the way"""
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if not isinstance(bit, int):
                raise ScanError(f"{self.name}: scan path tied to constant {bit}")
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.output_bits.get(bit, []):
                if port == "scan_out":
                    found.append(("port", index, inversions))
            for cell_name, pin, index in self.loads.get(bit, []):
                cell_type = self.cells[cell_name]["type"]
                if pin == "SI" and SCAN_FLOP.match(cell_type):
                    found.append(("flop", cell_name, inversions))
                elif pin == "scan_in" and cell_type == TILE:
                    found.append(("tile", (cell_name, index), inversions))
                elif pin == "A" and (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
                    step = 1 if INVERTER.match(cell_type) else 0
                    pending.append((self.cells[cell_name]["connections"]["Y"][0], inversions + step))
        return found


def describe(terminal):
    kind, name, _ = terminal
    if kind == "port":
        return f"scan_out[{name}]"
    if kind == "tile":
        return f"{name[0]} scan_in[{name[1]}]"
    return name


def trace(module, tile_chains=None, max_chain=1000, spare_pattern="", used_spares=(), orders=None):
    """Chains of one level, from each scan_in bit to its scan_out bit. The
    flops that an ECO used from the spares join the scan flops, and orders,
    where given, takes each chain's own flops in shift order."""
    chains = []
    used_flops = set()
    used_tile_ports = set()
    for chain in range(module.scan_width()):
        bit = module.port_bits("scan_in")[chain]
        length = 0
        inversions = 0
        tiles = []
        order = []
        if orders is not None:
            orders.append(order)
        while True:
            terminals = module.successors(bit)
            where = f"chain {chain} after {length} flops"
            if not terminals:
                raise ScanError(f"{module.name}: {where} reaches no scan input and no scan_out")
            if len(terminals) > 1:
                names = ", ".join(describe(terminal) for terminal in terminals[:4])
                raise ScanError(f"{module.name}: {where} forks to {names}")
            kind, name, path_inversions = terminals[0]
            inversions += path_inversions
            if kind == "port":
                if name != chain:
                    raise ScanError(f"{module.name}: chain {chain} ends at scan_out[{name}]")
                break
            if kind == "flop":
                if name in used_flops:
                    raise ScanError(f"{module.name}: {where} enters {name} a second time")
                used_flops.add(name)
                order.append(name)
                length += 1
                inversions += 1
                bit = module.cells[name]["connections"]["QN"][0]
            else:
                instance, tile_bit = name
                if tile_chains is None:
                    raise ScanError(f"{module.name}: {where} enters {instance}, which has no scan view")
                expected = (f"gen_tile[{chain // 2}].u_tile", chain % 2)
                if (instance, tile_bit) != expected:
                    raise ScanError(f"{module.name}: chain {chain} enters {instance} scan_in[{tile_bit}], "
                                    f"not {expected[0]} scan_in[{expected[1]}]")
                if (instance, tile_bit) in used_tile_ports:
                    raise ScanError(f"{module.name}: {where} enters {instance} scan_in[{tile_bit}] a second time")
                used_tile_ports.add((instance, tile_bit))
                tile_length, tile_inversions = tile_chains[tile_bit]
                length += tile_length
                inversions += tile_inversions
                tiles.append(instance)
                bit = module.cells[instance]["connections"]["scan_out"][tile_bit]
        if length == 0:
            raise ScanError(f"{module.name}: chain {chain} holds no flop")
        if length > max_chain:
            raise ScanError(f"{module.name}: chain {chain} holds {length} flops, over {max_chain}")
        chains.append((length, inversions % 2, tiles))

    # every scan flop and every tile chain once, spare flops on none
    scan_flops = {name for name, cell in module.cells.items() if SCAN_FLOP.match(cell["type"])}
    spares = {name for name in scan_flops if spare_pattern and fnmatch.fnmatch(name, spare_pattern)
              and name not in used_spares}
    if spares & used_flops:
        raise ScanError(f"{module.name}: spare flop {sorted(spares & used_flops)[0]} is on a chain")
    scan_flops -= spares
    outside = sorted(scan_flops - used_flops)
    if outside:
        raise ScanError(f"{module.name}: {len(outside)} scan flops in no chain, first {outside[0]}")
    tiles = sorted(name for name, cell in module.cells.items() if cell["type"] == TILE)
    for instance in tiles:
        for tile_bit in range(2):
            if (instance, tile_bit) not in used_tile_ports:
                raise ScanError(f"{module.name}: no chain passes {instance} scan_in[{tile_bit}]")
    if spares:
        print(f"{module.name}: {len(spares)} spare flops off the chains, since an unused spare holds no state "
              f"to test: {', '.join(sorted(spares))}")
    for name in sorted(used_spares):
        if name in module.cells and SCAN_FLOP.match(module.cells[name]["type"]):
            if name not in used_flops:
                raise ScanError(f"{module.name}: used spare flop {name} is on no chain")
            print(f"{module.name}: used spare flop {name} is a scan flop of the chains")
    return chains, len(scan_flops)


def read_chain_list(path):
    """Own flops of each listed chain in shift order, from lines 'chain N NAME'"""
    lists = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "chain" or not words[1].isdigit():
                raise ScanError(f"unparsed line {number} of {path}: {line.strip()[:80]}")
            lists.setdefault(int(words[1]), []).append(words[2])
    if not lists:
        raise ScanError(f"chain list {path} names no chain")
    return lists


def compare_chain_list(module, orders, lists, path):
    for chain, listed in sorted(lists.items()):
        if chain >= len(orders):
            raise ScanError(f"{module.name}: {path} lists chain {chain}, which the netlist does not have")
        traced = orders[chain]
        if traced != listed:
            position = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b),
                            min(len(traced), len(listed)))
            found = traced[position] if position < len(traced) else "the chain's end"
            expected = listed[position] if position < len(listed) else "the list's end"
            raise ScanError(f"{module.name}: chain {chain} holds {len(traced)} own flops, {path} lists {len(listed)}, "
                            f"first difference at flop {position + 1}: {found} where the list has {expected}")
        print(f"{module.name}: chain {chain} holds its {len(listed)} own flops in the order of {path}")


def check_plain_flops(module, keep_pattern):
    plain = sorted(name for name, cell in module.cells.items()
                   if PLAIN_FLOP.match(cell["type"]) and not (keep_pattern and fnmatch.fnmatch(name, keep_pattern)))
    if plain:
        raise ScanError(f"{module.name}: {len(plain)} flops without scan, first {plain[0]}")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        raise ScanError(f"{command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="tile netlist, for a top-level netlist")
    parser.add_argument("--tile-model", help="scan model of the tile, for a top-level netlist")
    parser.add_argument("--bind", choices=("netlist", "model"), default="netlist",
                        help="what the top's tile instances simulate")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--max-chain", type=int, default=1000)
    parser.add_argument("--keep-pattern", default="")
    parser.add_argument("--spare-pattern", default="spare_*", help="spare flops, which stay off the chains")
    parser.add_argument("--used-spares", help="spares that an ECO used, as flow/eco/edit.tcl lists them; "
                        "their flops must be on the chains")
    parser.add_argument("--chain-list", help="the top's own chains in shift order, as lines 'chain N NAME'")
    parser.add_argument("--checked-bits", type=int, default=64)
    parser.add_argument("--jobs", type=int, default=1, help="simulation runs side by side")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    label = args.netlist
    started = time.time()
    try:
        summary = check(args)
    except (ScanError, SpareListError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL: scan shift {label}: {error}")
        return 1
    print(f"PASS: scan shift {label}: {summary}, {time.time() - started:.0f} s")
    return 0


def check(args):
    os.makedirs(args.work, exist_ok=True)
    for path in (args.netlist, args.tile_netlist, args.tile_model, args.testbench, args.chain_list):
        if path and not os.path.isfile(path):
            raise ScanError(f"no file {path}")
    used_spares = read_used_spares(args.used_spares) if args.used_spares else {}

    # netlists to JSON
    netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
    json_path = os.path.join(args.work, "netlist.json")
    script = "".join(f"read_verilog {path}; " for path in netlists) + f"write_json {json_path}"
    run(["yosys", "-q", "-p", script], os.path.join(args.work, "yosys.log"), args.timeout)
    modules = json.load(open(json_path))["modules"]

    # chains
    if TOP in modules:
        if TILE not in modules or not args.tile_model:
            raise ScanError("a top-level netlist needs --tile-netlist and --tile-model")
        tile = Module(TILE, modules[TILE])
        check_plain_flops(tile, "")
        tile_chains, tile_flops = trace(tile, max_chain=args.max_chain, spare_pattern=args.spare_pattern)
        top = Module(TOP, modules[TOP])
        check_plain_flops(top, args.keep_pattern)
        orders = []
        chains, top_flops = trace(top, [chain[:2] for chain in tile_chains], args.max_chain, args.spare_pattern,
                                  used_spares, orders)
        if args.chain_list:
            compare_chain_list(top, orders, read_chain_list(args.chain_list), args.chain_list)
        for name in sorted(used_spares):
            for chain, order in enumerate(orders):
                if name in order:
                    print(f"{TOP}: chain {chain} holds used spare flop {name} as flop {order.index(name) + 1} "
                          f"of {chains[chain][0]}, scan_out {'inverted' if chains[chain][1] else 'true'}")
        level = TOP
        tile_count = sum(1 for cell in top.cells.values() if cell["type"] == TILE)
        flop_count = top_flops + tile_count * tile_flops
    elif TILE in modules:
        tile = Module(TILE, modules[TILE])
        check_plain_flops(tile, args.keep_pattern)
        chains, flop_count = trace(tile, max_chain=args.max_chain, spare_pattern=args.spare_pattern)
        tile_chains = chains
        tile_count = 0
        level = TILE
    else:
        raise ScanError(f"{args.netlist} holds neither {TOP} nor {TILE}")

    table = os.path.join(args.work, "chains.hex")
    with open(table, "w") as output:
        for length, inverted, _ in chains:
            output.write(f"{inverted << 16 | length:08x}\n")

    # Simulation groups. Each run binds the tile netlist into its own share
    # of the tile instances and the tile's scan model into the rest, and the
    # runs go side by side.
    cells = write_cell_models(args.flow_home, os.path.join(args.work, "asap7_cells.v"))
    instances = [f"gen_tile[{k}].u_tile" for k in range(tile_count)] if level == TOP else []
    if level == TOP and args.bind == "model":
        groups = [[]]
    else:
        runs = max(1, min(args.jobs, len(instances)))
        groups = [instances[run::runs] for run in range(runs)]
    commands = []
    for run_index, group in enumerate(groups):
        run_dir = os.path.join(args.work, f"run{run_index}")
        os.makedirs(run_dir, exist_ok=True)
        sources = [args.testbench, cells]
        if level == TILE:
            sources.append(args.netlist)
        else:
            sources += bind_tiles(args.netlist, args.tile_netlist, group, run_dir)
            sources.append(args.tile_model)
        binary = os.path.join(run_dir, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", f"-Pscan_shift_tb.TOP={int(level == TOP)}",
             f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CHECKED_BITS={args.checked_bits}"] + sources,
            os.path.join(run_dir, "iverilog.log"), args.timeout)
        plusargs = [f"+chains={table}"]
        for tile_bit, (length, inverted, _) in enumerate(tile_chains):
            plusargs += [f"+tile_length{tile_bit}={length}", f"+tile_inverted{tile_bit}={inverted}"]
        commands.append((["vvp", "-n", binary] + plusargs, os.path.join(run_dir, "scan_shift.log")))
    run_parallel(commands, args.timeout)

    # results, for a tile chain from the run that holds that tile's netlist
    results = []
    for run_index, (_, log) in enumerate(commands):
        lines = open(log).read().splitlines()
        for line in lines:
            if "ERROR" in line and not line.startswith("scan chain"):
                print(f"run {run_index}: {line}")
        chain_lines = {int(line.split()[2].rstrip(":")): line.split(": ", 1)[1]
                       for line in lines if line.startswith("scan chain ")}
        passed = "SCAN SHIFT PASS" in lines and not any("ERROR" in line or "FAIL" in line for line in lines)
        results.append((groups[run_index], chain_lines, passed, log))
    for index, (length, inverted, tiles) in enumerate(chains):
        owner = next((result for result in results if tiles and tiles[0] in result[0]), results[0])
        through = f" through {tiles[0]}" if tiles else ""
        outcome = owner[1].get(index, "no result")
        print(f"chain {index}: {length} flops{through}, scan_out {'inverted' if inverted else 'true'}; "
              + outcome.split(", ", 1)[-1])
    failed = [result[3] for result in results if not result[2]]
    if failed:
        raise ScanError(f"simulation failed, see {failed[0]}")

    lengths = sorted(length for length, _, _ in chains)
    if level == TILE:
        binding = ""
    elif args.bind == "model":
        binding = ", tiles by their scan model"
    else:
        binding = f", tile netlist in every tile over {len(groups)} runs"
    return (f"{len(chains)} chains, {flop_count} scan flops, {lengths[0]} to {lengths[-1]} flops a chain, "
            f"{args.checked_bits} bits through each{binding}")


def bind_tiles(netlist, tile_netlist, group, run_dir):
    """Top netlist copy whose instances in group take the tile netlist, renamed"""
    if not group:
        return [netlist]
    text = open(netlist).read()
    for instance in group:
        pattern = re.compile(r"^(\s*)" + TILE + r"(\s+\\" + re.escape(instance) + r"\s)", re.MULTILINE)
        text, count = pattern.subn(r"\1" + TILE + r"_netlist\2", text)
        if count != 1:
            raise ScanError(f"{netlist}: {count} instances named {instance}")
    top_copy = os.path.join(run_dir, "top.v")
    open(top_copy, "w").write(text)
    text, count = re.subn(r"^module " + TILE + r"\b", "module " + TILE + "_netlist", open(tile_netlist).read(),
                          flags=re.MULTILINE)
    if count != 1:
        raise ScanError(f"{tile_netlist}: {count} modules named {TILE}")
    tile_copy = os.path.join(run_dir, "tile.v")
    open(tile_copy, "w").write(text)
    return [top_copy, tile_copy]


def run_parallel(commands, timeout):
    processes = []
    for command, log in commands:
        output = open(log, "w")
        processes.append((subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), output, log))
    deadline = time.time() + timeout
    failed = []
    for process, output, log in processes:
        try:
            returncode = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            for other, _, _ in processes:
                other.kill()
            raise ScanError(f"simulation ran past {timeout} s, see {log}")
        output.close()
        if returncode:
            failed.append(log)
    if failed:
        raise ScanError(f"vvp failed, see {failed[0]}")


if __name__ == "__main__":
    sys.exit(main())
