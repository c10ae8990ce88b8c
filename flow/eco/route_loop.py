#!/usr/bin/env python3
"""Rounds of the held route: route, splice, check, and route the neighbours too."""

import os
import shutil
import subprocess
import sys

env = dict(os.environ)
eco_dir = env["ECO_DIR"]
rounds = int(env.get("ECO_ROUTE_ROUNDS", "3"))
openroad = [env.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", "-threads", env["NUM_THREADS"]]
logs = os.path.join(eco_dir, "logs")


def run(command, log):
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    with open(log) as stream:
        for line in stream:
            if line.startswith(("eco route", "eco merge")):
                print(line.rstrip())
    if status:
        sys.exit(f"FAILED: {' '.join(command)}, see {log}")


with open(os.path.join(eco_dir, "changed_nets.txt")) as stream:
    nets = [line.strip() for line in stream if line.strip()]

routed_nets = os.path.join(eco_dir, "routed_nets.txt")
neighbours_file = os.path.join(eco_dir, "route_neighbours.txt")
for number in range(1, rounds + 1):
    with open(routed_nets, "w") as stream:
        stream.write("".join(name + "\n" for name in nets))
    env["ECO_ROUTE_NETS"] = routed_nets
    print(f"eco route: round {number}, {len(nets)} nets")
    run([env.get("OPENROAD", "openroad"), "-python", "-no_splash", "-exit", "-threads", env["NUM_THREADS"],
         "flow/eco/route.py"], os.path.join(logs, f"7_2_route_{number}.log"))
    run([sys.executable, "flow/eco/merge.py", os.path.join(eco_dir, "7_1_edit.def"),
         os.path.join(eco_dir, "7_2_route.def"), routed_nets, os.path.join(eco_dir, "7_3_merged.tmp.def")],
        os.path.join(logs, f"7_3_merge_{number}.log"))
    env["ECO_CHECK_DEF"] = os.path.join(eco_dir, "7_3_merged.tmp.def")
    env["ECO_ROUTED_NETS"] = routed_nets
    env["ECO_CHECK_REPORT"] = os.path.join(eco_dir, "reports", f"7_3_route_check_{number}.rpt")
    env["ECO_CHECK_NEIGHBOURS"] = neighbours_file
    run(openroad + ["flow/eco/route_check.tcl"], os.path.join(logs, f"7_3_route_check_{number}.log"))
    with open(os.path.join(logs, f"7_3_route_check_{number}.log")) as stream:
        clean = " 0 violations on routed nets" in stream.read()
    if clean:
        shutil.move(os.path.join(eco_dir, "7_3_merged.tmp.def"), os.path.join(eco_dir, "7_3_merged.def"))
        print(f"eco route: clean after round {number}, {len(nets)} nets routed")
        sys.exit(0)
    with open(neighbours_file) as stream:
        neighbours = [line.strip() for line in stream if line.strip()]
    if not neighbours:
        sys.exit("eco route: FAIL (violations between routed nets alone, see the check report)")
    nets += neighbours
sys.exit(f"eco route: FAIL (violations left after {rounds} rounds)")
