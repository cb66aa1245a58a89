import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# a flop's output lags its clock by 10 ps, so that the registers behind a clock gate still see the old value
CLOCK_TO_OUTPUT_NS = 0.01


def stop(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the netlist from reset")
    parser.add_argument("netlist", nargs="?", default="build/ofe/1_synth.v")
    parser.add_argument("--build", default="build/ofe/four_state")
    args = parser.parse_args()
    started = time.time()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        stop("PDK_ROOT is not set")
    kit = f"{kit}/ihp-sg13g2/libs.ref"
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(f"{tool} is not on PATH")
    cells = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    primitives = f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"
    sram = f"{kit}/sg13g2_sram/verilog"
    bench = os.path.join(HERE, "ofe_xprop_tb.sv")
    sources = [args.netlist, bench, cells, primitives, f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources += [f"{sram}/{macro}.v" for macro in MACROS]
    for path in sources:
        if not os.path.exists(path):
            stop(f"missing {path}")
    os.makedirs(args.build, exist_ok=True)

    text = open(cells).read()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, ", text)
    if count == 0:
        stop(f"no flop output found in {cells}")
    delayed_cells = os.path.join(args.build, "sg13g2_stdcell_delayed.v")
    open(delayed_cells, "w").write(delayed)
    sources[2] = delayed_cells

    executable = os.path.join(args.build, "ofe_xprop_tb.vvp")
    compile_log = os.path.join(args.build, "iverilog.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "ofe_xprop_tb", "-o", executable, *sources],
                                stdout=handle, stderr=subprocess.STDOUT)
    errors = [line for line in open(compile_log) if ": error:" in line or "syntax error" in line]
    if result.returncode != 0 or errors:
        print("".join(errors[:20]), end="")
        stop(f"iverilog failed, see {compile_log}")
    print(f"compiled {args.netlist} with {count} delayed cell outputs, {time.time() - started:.0f} s")

    simulation_log = os.path.join(args.build, "simulation.log")
    with open(simulation_log, "w") as handle:
        result = subprocess.run(["vvp", "-n", executable], stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(simulation_log)]
    for line in lines:
        if line.startswith(("unknown:", "read of", "write of", "checked", "timeout")):
            print(line)
    print(f"simulated, {time.time() - started:.0f} s")
    passed = result.returncode == 0 and "PASS" in lines and "FAIL" not in lines and any(line.startswith("checked") for line in lines)
    if not passed:
        print(f"the simulation did not pass, see {simulation_log}")
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
