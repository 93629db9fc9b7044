#!/usr/bin/env python3
"""Four-state reset check of a gate-level netlist in Icarus, with the kit's cell and SRAM models."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 300


def fail(message):
    print(message)
    print("X FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            fail(f"tool not found: {command[0]}")
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"time-out after {TIMEOUT} s: {command[0]}, see {log}")
    with open(log) as handle:
        return code, [line.rstrip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/flow/synth.v"))
    parser.add_argument("--models", choices=["kit", "liberty"], default="kit")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    stem = os.path.splitext(os.path.basename(netlist))[0]
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build/xsim", stem))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # kit models
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    models = [
        os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    liberty = os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    for model in models + [cells, liberty]:
        if not os.path.isfile(model):
            fail(f"no model {model}")

    # The kit's flops are primitives that update Q in the same step as the
    # clock edge, so behind a clock tree of zero-delay buffers some flops see
    # the new D. On a netlist with a clock tree we take flops with
    # nonblocking updates, made by Yosys from the kit's Liberty, and only the
    # clock gate from the kit's models, since the Liberty has no function
    # for it.
    if arguments.models == "kit":
        models.insert(0, cells)
    else:
        library = os.path.join(work, "liberty_cells.v")
        code, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {library}"],
                      os.path.join(work, "liberty.log"))
        if code:
            fail(f"cell models failed, see {work}/liberty.log")
        with open(cells) as handle:
            gate = re.search(r"^module sg13g2_slgcp_1 .*?^endmodule", handle.read(), re.S | re.M)
        if not gate:
            fail(f"no sg13g2_slgcp_1 in {cells}")
        with open(library, "a") as handle:
            handle.write("\n" + gate.group(0) + "\n")
        models.insert(0, library)

    # compile
    # Icarus ignores the specify blocks of the cell models and says so once a
    # cell ("sorry: ifnone ..."); the cells have zero delay either way.
    # FUNCTIONAL selects the SRAM model without timing checks.
    image = os.path.join(work, "reset_x.vvp")
    code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image,
                       os.path.join(ROOT, "tb/reset_x_tb.sv"), netlist] + models,
                      os.path.join(work, "compile.log"))
    others = [line for line in lines if "ifnone with an edge-sensitive path" not in line]
    for line in others[:20]:
        print(line)
    if code or not os.path.isfile(image):
        fail(f"Icarus compile failed, see {work}/compile.log")
    compiled = time.time()

    # simulate
    code, lines = run(["vvp", "-n", image], os.path.join(work, "sim.log"))
    for line in lines:
        if "$finish called" not in line and line not in ("X PASS", "X FAIL"):
            print(line)
    print(f"netlist {netlist}, {arguments.models} models: compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s")
    verdicts = [line for line in lines if line in ("X PASS", "X FAIL")]
    if code or verdicts != ["X PASS"]:
        print("X FAIL")
        sys.exit(1)
    print("X PASS")


if __name__ == "__main__":
    main()
