#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_shift import cell_library  # noqa: E402

BENCH = "tests/cases/four_state/cdf_four_state_tb.sv"
MACRO_MODELS = ["models/fakeregfile_64x64.sv", "models/fakeram_256x64.sv", "models/fakeram7_64x256.sv",
                "models/cells/DFFASRHQNx1_ASAP7_75t_L.sv", "models/cells/ICGx1_ASAP7_75t_R.sv",
                "models/cells/DFFHQNx1_ASAP7_75t_L.sv", "models/cells/OA22x2_ASAP7_75t_L.sv"]


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    log.write_text(result.stdout + result.stderr)
    return result


# RTL
# Icarus cannot read parts of the RTL (unpacked array parameters and
# assignment patterns), so Yosys elaborates it first and writes plain
# Verilog. Processes become multiplexers and flops, which keep X where
# the RTL would. Bit-wise multiplexers are mapped to gates, because Icarus
# has no $bwmux.
def elaborate(root, folder):
    common = sorted((root / "rtl/common").glob("*.sv"))
    package = root / "rtl/common/cdf_pkg.sv"
    if package not in common:
        fail(f"no package at {package}")
    files = [package] + [path for path in common if path != package]
    files += sorted((root / "rtl/slice").glob("*.sv")) + sorted((root / "rtl/top").glob("*.sv"))
    files += [root / model for model in MACRO_MODELS]
    for path in files:
        if not path.is_file():
            fail(f"missing source {path}")
    output = folder / "cdf_top_rtl.v"
    script = (f"read_slang --keep-hierarchy --top cdf_top -I{root / 'rtl/common'} "
              + " ".join(str(path) for path in files)
              + f"; hierarchy -top cdf_top; proc; bwmuxmap; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"yosys could not elaborate the RTL (see {folder / 'yosys.log'})")
    return [output]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose rtl/ and models/ are simulated")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists of cdf_top and its slice, instead of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    bench = Path(BENCH).resolve()
    if not bench.is_file():
        fail(f"missing bench {bench}")

    # SOURCES
    if arguments.netlist:
        for path in arguments.netlist:
            if not Path(path).is_file():
                fail(f"missing netlist {path}")
        models = [root / model for model in MACRO_MODELS]
        used = set()
        for path in arguments.netlist:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
        own = {path.stem for path in models}
        sources = [cell_library(arguments.flow_home, used, own, folder)] + [Path(p) for p in arguments.netlist] + models
        design = "netlist"
    else:
        sources = elaborate(root, folder)
        design = "RTL"

    # The slice count follows from the width of the top's scan ports
    slices = None
    for path in sources:
        text = Path(path).read_text()
        top = re.search(r"^module\s+cdf_top\s*\(", text, re.M)
        if top:
            width = re.search(r"\boutput\s+\[(\d+):0\]\s*scan_out\s*;", text[top.end():])
            if width:
                slices = (int(width.group(1)) + 1 - 4) // 4
            break
    if slices is None:
        fail("found no scan_out port of cdf_top to take the slice count from")
    print(f"Slices: {slices}")

    # SIMULATION
    image = folder / "four_state.vvp"
    command = ["iverilog", "-g2012", f"-Pcdf_four_state_tb.NUM_SLICES={slices}", "-o", str(image),
               "-s", "cdf_four_state_tb", str(bench)]
    command += [str(path) for path in sources]
    build = run(command, folder / "iverilog.log")
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail("iverilog could not build the bench")

    result = run(["vvp", "-n", str(image)], folder / "vvp.log", cwd=folder)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "FOUR-STATE END" not in lines:
        fail(f"the simulation did not finish (see {folder / 'vvp.log'})")

    # VERDICT
    unknown = []
    for line in lines:
        if line.startswith(("FOUR-STATE", "NOTE")) and line != "FOUR-STATE END":
            print(line)
        match = re.match(r"UNKNOWN (\S+) samples (\d+) while valid (\d+) first (\S+) ns", line)
        if match:
            name, count, valid, first = match.groups()
            unknown.append(name)
            print(f"FAIL four_state: {name} is X or Z in {count} samples ({valid} while its port was valid), "
                  f"first at {first} ns")
    traffic = next((line for line in lines if line.startswith("FOUR-STATE requests")), None)
    if traffic is None:
        fail("the bench printed no traffic summary")
    sent, received = (int(value) for value in re.findall(r"(?:requests|responses) (\d+)", traffic))
    if received != sent:
        print(f"FAIL four_state: {received} of {sent} host requests were answered")
    if unknown or received != sent:
        fail(f"{len(unknown)} control outputs of the {design} went unknown after reset")
    print(f"PASS four_state: no control output of the {design} is unknown after reset")


if __name__ == "__main__":
    main()
