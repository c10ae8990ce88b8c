"""Four-state reset check of the top level on RTL and netlists"""
import argparse
import glob
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from kit_cells import write_cell_models  # noqa: E402


class ResetError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ResetError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        raise ResetError(f"{command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", required=True)
    parser.add_argument("--top-netlist", default="", help="synthesized top, run with the tile RTL")
    parser.add_argument("--tile-netlist", default="", help="synthesized tile, run under the top netlist")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--num-tiles", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--known", action="append", default=[], metavar="LEVEL:PATH=VALUE",
                        help="a register that must hold VALUE from the first transfer after reset, by its path "
                             "under the device on LEVEL rtl or netlist")
    args = parser.parse_args()
    started = time.time()
    try:
        summary = check(args)
    except (ResetError, OSError, ValueError) as error:
        print(f"FAIL: reset x: {error}")
        return 1
    print(f"PASS: reset x: {summary}, {time.time() - started:.0f} s")
    return 0


# Probe of the registers that must be known after reset. It runs beside the
# testbench as a second root and reads the testbench's own state by name.
PROBE_HEAD = """module reset_x_known;
  int known_edge [{count}];
  int wrong [{count}];

  initial begin
    for (int index = 0; index < {count}; index++) begin
      known_edge[index] = -1;
      wrong[index] = 0;
    end
  end
"""

PROBE_WATCH = """
  // {label}
  always @(negedge reset_x_tb.clk) begin
    if (reset_x_tb.reset_edge > 0 && known_edge[{index}] < 0 && {signal} !== 1'bx && {signal} !== 1'bz)
      known_edge[{index}] = reset_x_tb.edges;
    if (reset_x_tb.traffic && {signal} !== 1'b{value}) begin
      if (wrong[{index}] < 10)
        $display("RESET X ERROR: at %.3f ns, after edge %0d, {label} is %b, not {value}", $realtime,
                 reset_x_tb.edges, {signal});
      wrong[{index}]++;
    end
  end

  final begin
    if (known_edge[{index}] < 0)
      $display("RESET X FAIL: {label} is never known after rst_n falls");
    else if (wrong[{index}] == 0)
      $display("reset x: {label} known after edge %0d (rst_n low from edge %0d), {value} through the traffic",
               known_edge[{index}], reset_x_tb.reset_edge);
  end
"""


def known_registers(entries):
    """Registers to watch by level, as (path, value) pairs"""
    known = {"rtl": [], "netlist": []}
    for entry in entries:
        level, _, rest = entry.partition(":")
        path, _, value = rest.rpartition("=")
        if level not in known or not path or value not in ("0", "1"):
            raise ResetError(f"--known {entry} is not LEVEL:PATH=VALUE with LEVEL rtl or netlist and VALUE 0 or 1")
        known[level].append((path, value))
    return known


def write_probe(path, scope, registers):
    with open(path, "w") as probe:
        probe.write(PROBE_HEAD.format(count=len(registers)))
        for index, (name, value) in enumerate(registers):
            # An escaped name ends at a space, so the path keeps it there
            signal = f"reset_x_tb.{scope}.dut.{name}"
            label = name.replace("\\", "").replace(" ", "")
            probe.write(PROBE_WATCH.format(label=label, index=index, signal=signal, value=value))
        probe.write("\nendmodule\n")


def check(args):
    os.makedirs(args.work, exist_ok=True)
    known = known_registers(args.known)
    rtl = sorted(glob.glob(os.path.join(args.rtl_dir, "*.sv")))
    top_rtl = os.path.join(args.rtl_dir, "cesme_stc.sv")
    if top_rtl not in rtl:
        raise ResetError(f"no {top_rtl}")
    tile_rtl = [path for path in rtl if path != top_rtl]
    for path in (args.top_netlist, args.tile_netlist, args.testbench):
        if path and not os.path.isfile(path):
            raise ResetError(f"no file {path}")
    if args.tile_netlist and not args.top_netlist:
        raise ResetError("a tile netlist runs only under a top netlist")
    cells = write_cell_models(args.flow_home, os.path.join(args.work, "asap7_cells.v"))

    # Reset from time 0 and after a few unknown cycles, with m_axis_tready
    # low or high throughout the reset. The gate-level cluster is slow, so it
    # takes only the second start.
    starts = [0, 2]
    readies = [0, 1]
    levels = [("rtl", rtl, 0, starts)]
    if args.top_netlist:
        levels.append(("top netlist with tile RTL", [args.top_netlist] + tile_rtl, 1, starts))
    if args.tile_netlist:
        levels.append(("top and tile netlists", [args.top_netlist, args.tile_netlist], 1, starts[1:]))

    failures = []
    runs = 0
    for index, (name, sources, netlist, lead_cycles) in enumerate(levels):
        binary = os.path.join(args.work, f"reset_x_{index}.vvp")
        registers = known["netlist" if netlist else "rtl"]
        probe = []
        if registers:
            probe_path = os.path.join(args.work, f"reset_x_{index}_known.sv")
            write_probe(probe_path, "gen_netlist" if netlist else "gen_rtl", registers)
            probe = ["-s", "reset_x_known", probe_path]
        run(["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "reset_x_tb"] + probe[:2]
            + [f"-Preset_x_tb.NETLIST={netlist}", f"-Preset_x_tb.NUM_TILES={args.num_tiles}", args.testbench]
            + probe[2:] + sources + [cells], os.path.join(args.work, f"reset_x_{index}_iverilog.log"), args.timeout)
        for lead in lead_cycles:
            for ready in readies:
                log = os.path.join(args.work, f"reset_x_{index}_lead{lead}_ready{ready}.log")
                run(["vvp", "-n", binary, f"+lead_cycles={lead}", f"+ready_in_reset={ready}"], log, args.timeout)
                lines = open(log).read().splitlines()
                passed = "RESET X PASS" in lines and not any("FAIL" in line or "ERROR" in line for line in lines)
                results = [line[len("reset x: "):] for line in lines if line.startswith("reset x: ")]
                print(f"{name}, {lead} cycles before reset: " + ("; ".join(results) or "no result"))
                for line in lines:
                    if "ERROR" in line:
                        print(line)
                runs += 1
                if not passed:
                    failures.append(f"{name} with {lead} cycles before reset and m_axis_tready {ready}")
    if failures:
        raise ResetError(f"{len(failures)} of {runs} runs failed, first {failures[0]}")
    return f"{runs} runs on {', '.join(level[0] for level in levels)}, no unknown control output after reset"


if __name__ == "__main__":
    sys.exit(main())
